Integration notes
=================

Icefield-VDLL is handed to chip integration as one hard block, ``vdll_top``, with its GDS, LEF, Liberty views at the slow and fast corners, netlist, SPEF and the two SDC files. This chapter gives what the chip needs to connect and time it.

Forwarded control clock
-----------------------

``clk_ctrl_out`` is a copy of ``clk_ctrl``, the rising-edge clock of the bus slave, and is the processor's bus clock. It is declared as a generated clock on the output port, and the bus and ``irq`` budgets count from that pin, so the processor must clock its AXI4-Lite master and interrupt input from it and not from ``clk_core``.

Its pulses are half a core period wide (3.635 ns) and come on every second rising edge of ``clk_core``. Let R be the first ``clk_core`` edge that samples a reset release:

.. list-table::
   :header-rows: 1

   * - event
     - ``clk_ctrl_out``
   * - both resets low together
     - stopped, low
   * - release of both, or of the first while both were low
     - first rising edge on core edge R + 3, then every second core edge; both domains leave reset after edge R + 5
   * - ``rst_n`` alone
     - keeps running
   * - ``s_axi_aresetn`` alone
     - keeps running

Port budgets
------------

The block's timing is closed against these budgets outside it, at both corners. A budget is the external part of the period, counted from the clock named.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``fe_*``
     - east
     - ``clk_core``
     - 0, 2.6 ns
     - none
   * - ``s_axi_*``, ``irq``
     - north
     - ``clk_ctrl_out``
     - 0, 7.3 ns
     - 0, 7.3 ns
   * - ``scan_*``, ``test_mode``, ``bist_*``
     - south
     - ``clk_core``
     - 0, half the period
     - 0, half the period
   * - ``rst_n``, ``s_axi_aresetn``
     - west, north
     - none
     - at most one core period to the synchronizer
     - none

Every input is taken as driven by ``sg13g2_buf_4`` and every output loaded with 10 fF. ``clk_core`` enters at the west edge next to the south-west corner, beside the chip's reference pad.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes, 4 um wide every 75.6 um, VDD and VSS in turn. Nothing of the block is drawn on TopMetal2. The chip's TopMetal2 grid feeds the block where its straps cross these stripes. The block's static IR drop is analysed with feed points at those crossings, assuming horizontal TopMetal2 straps every 150 um for each net. A chip grid with a coarser pitch must be analysed again. The chip's own drop adds to the block's, so the 3% limit is shared between the two levels.
