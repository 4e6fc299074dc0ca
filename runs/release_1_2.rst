Release 1.2
===========

Release 1.2 is power recovery at release 1.1's targets. The RTL, the testbench, the floorplan, the placement and every target of the specification stay as they are; the clock tree's buffers change. This record covers the rebuild of release 1.1 that gave the breakdown, the trials at the tree step that decided the change, and the release run. The breakdown itself is in the specification (Power), and the tables that it rests on are ``runs/power_release_1_1.txt`` and ``runs/power_release_1_2.txt``, written by ``scripts/power_breakdown.py``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what was run
     - result
   * - r11b
     - 7471e19 (release 1.1's record commit), clean checkout
     - ``make eco NUM_CORES=6`` (1 h 43 min), then sign-off's power and ir checks alone on the repaired layout
     - power 30.472 mW and IR drop 1.413 mV, as in run release-4; the breakdown of release 1.1 and the IR-drop reading
   * - p1 to p13
     - 7471e19 with the tree step's settings changed, on r11b's placement
     - the tree step alone (``make orfs-do-cts``), the flow's power estimate and the slow-corner tree report at the tree step; p11 also through global routing
     - see Trials
   * - release-5
     - 75b8a16, clean checkout
     - ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``
     - see Release run

Rebuild of release 1.1, run r11b
--------------------------------

A clean clone of 7471e19 with an empty ``build/`` ran ``make eco``, and ``signoff run signoff/vdll.toml -D variant=base_eco --only power,ir`` then read 30.472 mW and 1.413 mV on its layout, the figures of run release-4, so r11b stands for release 1.1's layout. The flow's estimate (``scripts/power_estimate.sh``), which simulates the workload on the database's own netlist and reports with OpenSTA, read 30.601 mW on r11b's tree stage with placement parasitics and 30.466 mW on its final layout with sign-off's typical SPEF. The estimate was seen to fail on a missing database, and the breakdown on a toggle file cut short, in which it found no gate output.

Trials
------

Each trial ran the tree step from r11b's placement with one change. The figures are the flow's estimate at the tree step (typical corner, placement parasitics) and the slow corner's arrivals from ``flow/report_cts.tcl`` on placement estimates, which read later than the extraction: release 1.1's tree read 2.350 to 2.884 ns there, and 2.130 to 2.485 ns after routing.

.. list-table::
   :header-rows: 1

   * - trial
     - change against release 1.1's tree step
     - power
     - clock network
     - register and SRAM clock pins, slow
   * - r11b
     - none (all ``sg13g2_buf_16``, 296 dummy loads)
     - 30.60 mW
     - 14.92 mW
     - 2.350 to 2.884 ns
   * - p1
     - buffers ``sg13g2_buf_2`` to ``sg13g2_buf_16``, ``sg13g2_buf_4`` at the leaves
     - 28.33 mW
     - 12.64 mW
     - 2.341 to 3.109 ns
   * - p2
     - as p1, ``sg13g2_buf_8`` for the tree levels, ``sg13g2_buf_2`` at the leaves
     - 27.07 mW
     - 11.41 mW
     - 2.348 to 3.141 ns
   * - p3, p4
     - no dummy loads, no ``sg13g2_buf_16`` in the list but at the root (the same tree both ways)
     - 26.75 mW
     - 11.06 mW
     - 2.347 to 3.100 ns
   * - p5
     - ``sg13g2_buf_2`` to ``sg13g2_buf_8``, the roots ``sg13g2_buf_4``
     - 21.96 mW
     - 6.33 mW
     - 2.425 to 3.343 ns
   * - p6
     - ``sg13g2_buf_4`` and ``sg13g2_buf_8``, the roots ``sg13g2_buf_8``, no dummy loads
     - 23.65 mW
     - 8.02 mW
     - 2.332 to 2.943 ns
   * - p7
     - as p6, clusters of up to 150 um
     - 23.29 mW
     - 7.68 mW
     - 2.323 to 2.936 ns
   * - p8
     - as p6, ``sg13g2_buf_4`` for the tree levels
     - 23.03 mW
     - 7.41 mW
     - 2.645 to 3.200 ns
   * - p10
     - as p6, without level balancing (the same tree)
     - 23.65 mW
     - 8.02 mW
     - 2.332 to 2.943 ns
   * - p11, p13
     - as p6, and every leaf under 45 fF sized to ``sg13g2_buf_4``
     - 23.05 mW
     - 7.43 mW
     - 2.332 to 2.945 ns
   * - p12
     - as p11, and the delay chains' buffers ``sg13g2_buf_4``
     - 22.74 mW
     - 7.02 mW
     - 2.318 to 3.417 ns

The tree builder uses its root buffer for the root of every gated branch and for the branch's fan-out levels, so as long as ``sg13g2_buf_16`` was the root buffer (p1 and p2) most of the tree stayed ``sg13g2_buf_16`` (1,707 in p2). Without dummy loads and ``sg13g2_buf_16`` (p3) the estimate fell by 3.9 mW; with roots of ``sg13g2_buf_8`` (p6) by 7.0 mW, with the latest register 0.06 ns later than in release 1.1's tree. Smaller buffers throughout (p5), at the tree levels (p8) or in the delay chains (p12) put the latest registers 0.26 to 0.47 ns later than p6, and release 1.1's latest register already ends 0.214 ns under the 2.7 ns target after extraction, so none of them was kept. p11 sized 1,301 leaf buffers down and kept 63 for their load, for 0.6 mW more at the same arrivals, and is the change kept (p13 is p11 from the committed settings, with the same result). p7's wider clusters saved 0.36 mW against p6 and were not tried with the leaf sizing.

p11 through global routing: 0 overflow, wire length 3,571,466 um against 3,626,632 um in r11b, setup +0.215 ns and hold +0.050 ns after the stage's repair, against +0.104 ns and +0.050 ns in r11b.

Release run
-----------

Commit 75b8a16 holds the change: the tree builder's buffer list and root and leaf buffers in ``flow/config.mk``, leaf sizing in ``flow/clock_size.tcl`` called from ``flow/cts_post.tcl``, and the power estimate and breakdown scripts with ``make power-estimate``. Its message counts release 1.1's tree as 2,088 ``sg13g2_buf_16`` and 93 dummy loads; the trace of the whole network counts 2,067 ``sg13g2_buf_16`` among 2,069 clock buffers, and 296 dummy loads, 21 of them ``sg13g2_buf_16``.

Run release-5, a clean clone of 75b8a16 beside the project with an empty ``build/``, ran ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in 1 h 48 min and ended SIGNOFF PASS (29 checks passed, none open; frozen, rebuilt, levels and faults not applicable, record written), with every own script passing: feed points, the scan shift simulation of all 8 chains, the four-state reset simulation, the clock check at both corners, utilization and region densities, and TopMetal2. ``signoff run signoff/vdll.toml -D variant=base_eco --release`` then passed on the same layout (30 checks), and ``make views VIEWS_VARIANT=base_eco`` built every view, with 33 of 33 read-back comparisons passing. Nothing was committed into that checkout; the run changed only its ``runs/signoff.csv``, which is copied here.

At the tree step the run gave the same figures as p11 (1,301 leaves resized, latest ``clk_ctrl`` register 2.576 ns). The repair stage padded 6 early sinks in the skew balance (2.070 to 2.637 ns before it, skew 0.567 ns), gave 264 hold endpoints a delay cell on the extraction (262 and 2 in two rounds), routed 550 nets again and found every routed net connected.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run release-4; r11b for power by group and unit)
     - release 1.2 (run release-5)
   * - power, typical corner, sustained workload
     - 30.472 mW
     - 22.878 mW (-24.9%)
   * - clock network
     - 14.751 mW
     - 7.238 mW
   * - flip-flops and latches (sign-off's sequential group)
     - 7.861 mW
     - 7.823 mW
   * - combinational
     - 4.818 mW
     - 4.774 mW
   * - SRAMs
     - 3.042 mW
     - 3.042 mW
   * - internal, switching, leakage
     - 22.497, 7.931, 0.044 mW
     - 16.261, 6.575, 0.041 mW
   * - clocks and resets (unit)
     - 10.257 mW
     - 5.002 mW
   * - filter engine (unit)
     - 4.164 mW
     - 3.507 mW
   * - channels 0 to 7 (units)
     - 10.907 mW
     - 9.378 mW
   * - setup slack, slow / typical / fast
     - +0.225 / +2.302 / +2.721 ns
     - +0.230 / +2.271 / +2.727 ns
   * - hold slack, slow / typical / fast
     - +0.268 / +0.165 / +0.096 ns
     - +0.243 / +0.158 / +0.097 ns
   * - accumulator loop, slow
     - +2.375 ns (run release-1)
     - +2.255 ns into ``accumulator[64]``; bit 0 to bit 63 +2.696 ns
   * - clock insertion delay, slow / fast (own check)
     - 2.486 / 1.137 ns
     - 2.638 / 1.123 ns
   * - clock skew, slow / fast (own check)
     - 0.357 / 0.163 ns
     - 0.542 / 0.237 ns
   * - worst register clock-pin slew, typical (sign-off)
     - not recorded
     - 104 ps (limit 150 ps)
   * - ``scan_en`` insertion delay, slow / fast
     - 2.036 / 0.837 ns
     - 2.014 / 0.849 ns
   * - clock buffers
     - 2,069 (2,067 ``sg13g2_buf_16``) and 296 dummy loads
     - 2,096 (6 ``sg13g2_buf_16``, 620 ``sg13g2_buf_8``, 1,469 ``sg13g2_buf_4``, 1 ``sg13g2_buf_1``), no dummy loads
   * - hold delay cells
     - 1,258 (r11b)
     - 1,047
   * - cell area
     - 890,527 um2
     - 826,789 um2
   * - wire length
     - 2,724,363 um
     - 2,683,540 um
   * - static IR drop, worst rail
     - 1.413 mV (0.118%)
     - 0.854 mV (0.071%)
   * - DRC, LVS
     - clean
     - clean

The accumulator loop and the clock-pin slew of release 1.2 come from ``scripts/report_margin.tcl`` and sign-off's ``clocks`` check on release-5's layout, each corner in a session of its own. The insertion delay keeps 0.062 ns to the 2.7 ns target and the skew 0.058 ns to the 0.6 ns target, against 0.214 ns and 0.243 ns in release 1.1: the smaller leaves and the longer delay chains add latency, and the skew padding after routing stops at its 0.55 ns window.

Static IR drop
--------------

Release 1.1's drop of 1.413 mV, twice release-1's 0.675 mV with the same grid and feed points, is a local one. On r11b's layout the worst ``VDD`` point lies at (634, 680) um on one row, where three of the tree builder's delay-chain buffers stand side by side (``delaybuf_94``, ``_96`` and ``_97``, ``sg13g2_buf_16``, 24 uW each at the full clock rate), 75 uW within 30 um of rail against about 1 uW for ordinary logic on the same length. Release-5 has its worst point on the same row segment with four chain buffers of ``sg13g2_buf_8`` at 12 uW each (49 uW), and reads 0.854 mV. The drop follows the current of the chain buffers that the placer happens to put together, and is not a fault of the grid. Release-1's layout was not rebuilt, so where its worst point lay was not read.
