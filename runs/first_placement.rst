First placement
===============

Both runs placed the design at 8 channels on the planned floorplan (``make report-place check early``, 8 threads, base variant). Timing is at the slow corner with ideal clocks and placement parasitics, with scan flip-flops, 165 clock gates, 5% derates and 0.22 ns of setup uncertainty.

Floorplan
---------

The core is 1,640.6 x 1,171.8 um (1.400:1), sized at 54% from 701,579 um2 of cells after scan replacement and the SRAMs' 334,827 um2. After placement 55.9% of the core holds cells and SRAMs. The floorplan check passes all 18 of its targets. From place-2:

.. code-block:: text

    PASS  core_shape             1640.6 x 1171.8 um, 1.400:1 (1.4:1 within 1%)
    PASS  utilization            55.9% of the core holds cells and SRAMs (from 54% at the floorplan, at most 60% once placed)
    PASS  region_engine          197517 um2 of cells in 377495 um2, 52.3%
    PASS  region_channels_north  243645 um2 of cells in 457180 um2, 53.3%
    PASS  region_channels_south  203358 um2 of cells in 486532 um2, 41.8%
    PASS  north_window           440 um between u_sat_ram and u_gain0_ram for the bus pins

The regions are placement guides. This OpenROAD's global placer charges every fixed macro and keep-out against each fenced region (GPL-0301), so fences cannot be placed, and the check holds each region's density instead. The core grid has Metal1 rails and TopMetal1 stripes only: Metal5 stripes parallel to the rails blocked the rails' via stacks to TopMetal1 over 19 um bands (PDN-0179), so Metal5 is used over the SRAMs alone. The placer's routability estimate ended at 1.11, and global routing was not run.

.. image:: place_layout.png
   :width: 600

.. image:: place_density.png
   :width: 600

place-1
-------

WNS -0.092 ns, TNS -2.620 ns, all 51 failing endpoints recovery checks on reset pins of the channel bank:

.. code-block:: text

    Startpoint: test_mode (input port clocked by clk_core)
    Endpoint: u_channel_bank.g_channel[1].code_init[23]$_DFF_PN1_
              (recovery check against rising-edge clock clk_core)
                            3.635    3.635 ^ input external delay
     ...
                                     6.816   data arrival time
                                    -0.092   slack (VIOLATED)

The path starts at ``test_mode``, whose half-period input budget was charged to the reset bypass multiplexer and so to every reset pin. ``test_mode`` is held low in functional operation, so the functional SDC now holds it at 0 by case analysis, with its reason written beside it. The reset tree from the synchronizer then has 3.05 ns to spare.

place-2
-------

WNS -0.104 ns and TNS -0.104 ns, on one endpoint: the engine's instruction fetch, from the instruction register through the loop control and the next-address select into the 445-word program ROM and back (6.80 ns). The worst hold slack, -0.653 ns, is at the SRAM data inputs (R11), for hold repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - path
     - place-1
     - place-2
   * - worst setup slack
     - -0.092 ns (reset recovery)
     - -0.104 ns (instruction fetch)
   * - total negative slack
     - -2.620 ns
     - -0.104 ns
   * - accumulator loop (``accumulator[0]`` to ``accumulator[63]``)
     - +2.490 ns
     - +2.789 ns
   * - reset recovery
     - -0.092 ns
     - +3.05 ns
   * - ``clk_ctrl`` paths
     - +5.00 ns
     - +4.99 ns

Both are within the 0.36 ns (5% of the period) allowed at placement. The instruction fetch is the next RTL change: fetching one more word ahead takes the loop control out of the ROM's path.

``signoff run --early`` on place-2 passes lock, sdc, constrained and exceptions, with 13,084 scan pins not yet driven, since the chains are not stitched.

Own checks seen to fail
-----------------------

The floorplan check was run on a copy of place-2's database with ``u_corr_ram`` mirrored (MX): it printed ``FAIL  sram_u_corr_ram  MX in the island row, pins facing north (plan: R0, island)`` and exited 1. The four-state reset check (``scripts/xcheck_reset.sh``) was run on a copy of the RTL with the reset of ``bist_done`` removed: it printed ``XCHECK FAIL: bist_done is x after reset`` and exited 1. Neither bad input is kept.

CI
--

``.ci/run`` on a fresh clone with an empty ``HOME`` (bb8e46c plus the README) passed in 8 minutes 6 seconds: 28 model tests, the reset check, lock, design, bench, coverage and mutants, placement, the floorplan check and the early sign-off run.
