First clock tree
================

The clock step (``make report-cts``, base variant, 8 threads, 2 minutes) was built on place-2 and timed with placement parasitics, at each corner in a session of its own. It is run cts-1. Nothing was routed.

The stock tree builder, tried earlier on the same netlist, treated the clock gates as macro sinks on a tree of their own and padded the register tree with about 11 buf_16 cells to balance it, and put 23 to 24 more delay buffers in front of the divider's gate. That gave 2.58 to 6.45 ns of insertion delay and 3.87 ns of skew, with ``clk_ctrl`` at 6.06 to 6.45 ns.

The flow now corrects the built tree by script, in this order:

- ``flow/reset_tree.tcl`` replaces the placement's buffers on the core reset net (946 buffers for 4,756 reset pins) by a tree of at most 8 loads a buffer, built by bisection, with buf_16 repeaters every 300 um.
- ``flow/clock_macros.tcl`` takes the SRAM clock pins off the tree before it is built and hangs each on a buffer beside the macro, fed from the ungated register tree.
- ``flow/clock_divider.tcl`` removes the padding in front of the divider's gate, moves the gate to the register tree's root, and carries ``clk_ctrl`` north to the bus slave with three repeaters.
- ``flow/clock_fanout.tcl`` splits the 6 gated-branch roots that drove 16 loads, so no clock driver has more than 8.
- ``flow/clock_trim.tcl`` removes padding buffers on the latest sinks' paths while the window allows (13 removed), then puts 2 buf_16 ahead of the register tree's root.

Results
-------

.. code-block:: text

    slow: worst setup slack 0.060 ns, total 0.000 ns
    slow: worst hold slack 0.055 ns, total 0.000 ns
    slow: registers and SRAMs: 6552 pins, arrival 2.307 to 3.001 ns, skew 0.694 ns
    slow: clock gates: 180 pins, arrival 1.356 to 2.449 ns, skew 1.092 ns
    fast: worst setup slack 1.730 ns, total 0.000 ns
    fast: worst hold slack 0.050 ns, total 0.000 ns
    fast: registers and SRAMs: 6552 pins, arrival 1.126 to 1.569 ns, skew 0.443 ns

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - cts-1
   * - insertion delay, slow corner
     - at most 2.7 ns
     - 3.001 ns (missed)
   * - skew, slow corner, SRAM clock pins included
     - at most 0.6 ns
     - 0.694 ns (missed)
   * - setup, slow corner
     - 0
     - +0.060 ns
   * - hold, slow and fast corners
     - 0
     - +0.055 ns and +0.050 ns
   * - hold buffers inserted
     -
     - 455

The latest sinks are gated registers: the clock port's buf_4 drives a 0.23 pF net, about 8 padding buffers remain above the register root, and the gated branches add the gate and one or two buffer levels. A real trunk (a strong buffer at the port and long repeater spacing on Metal4 and Metal5 with a non-default rule) and gated branches built to a common depth are the next step. The clock wires are estimated with the platform's default RC, since no trunk layer is set before routing. Scan chains are not yet stitched, so the shift mode was not timed.
