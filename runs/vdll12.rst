12-channel derivative
=====================

The derivative ``vdll12`` is release 1.3's function at 12 channels in its own outline (specification, 12-channel derivative). Its runs use the flow variant ``vdll12`` of ``make vdll12-TARGET`` on the commit named with each run.

First synthesis and function
----------------------------

Run d12-synth synthesized the derivative's sources (``make vdll12-synth``, release 1.3's sources with ``eco/vdll12/01_channels.patch``): 52,088 cells, 6,761 of them buffers and ties, so 45,327 logic cells in the flat count and 45,322 in the unit table of ``synth_unit_cells.txt``. The floorplan stage then read 918,535 um2 of cells after scan replacement, from which the outline was derived.

``signoff run signoff/vdll12.toml --only design,bench,coverage,mutants`` on these sources failed the bench run ``test=collisions``:

.. code-block:: text

    MISMATCH cycle 148297: read 14f8: expected 00000000, got 2aaafe83 response 00

Release 1.2's sources at 12 channels passed the same run. The saturation patches raised the collisions test's ticks from 7 to 17 and kept its word step of 32 modulo 256, so the switching ticks 0 and 16 both wrote word 62 of ``u_gain1_ram``, each with a free response, and the model, which never learns whether such a write landed, expected the word's reset value at the second read-back. At 12 channels the first write was decoded in the tick's own cycle, judged against the old bank and performed at the load; at 8 and 9 channels the handshake timing drawn for it made it arrive after the switch and be refused, so the run passed there by chance, and it failed the same way at 10 and 11 channels. ``eco/vdll12/02_collisions.patch`` gives every switching tick a word of its own in columns 30 and 31, which hold no gain at any channel count. With it, all twelve bench runs pass at 8 and at 12 channels, and the function checks of the derivative gave lock, design, bench (``bench_update_cycles`` 4,473), coverage and mutants PASS, with 2 survivors within the bars.

First clock trees
-----------------

The first placement of the derivative (``make vdll12-place``, 8 threads) passed the floorplan check: core 1,810.1 x 1,292.8 um, 55.9% utilization once placed, region densities 43.3% (engine), 55.3% and 52.8% (channel rows), chains of 1,115 to 1,119 flip-flops. Three tree steps were compared on the placement estimate at the slow corner (``make report-cts``), against release 1.2's tree step, which read 2.332 to 2.945 ns and ended at 2.638 ns after extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - registers and SRAMs (ns)
     - skew (ns)
   * - d1
     - the base's settings
     - 2.330 to 3.203
     - 0.872
   * - d2
     - latency trim of up to 1,000 rounds
     - 2.330 to 2.873
     - 0.543
   * - d3
     - d2, and the trunk's repeater removed
     - 2.369 to 2.969
     - 0.601

d1's trim stopped after its 80 rounds with 7 delay buffers removed, since each round takes one sink off the top and the derivative has 8,936 of them, so the bulk of the tree stayed at 2.87 to 3.10 ns (10th to 90th percentile). Its latest sink (``g_channel[5]``'s status register) passed the tree builder's repeater on the trunk (``wire20713``, an ``sg13g2_buf_16`` 500 um from the port, 0.185 ns) and six chained delay buffers below the root. With 1,000 rounds (d2) the trim removed 42 buffers. d3 also removes the trunk's repeater. The placement estimate ignores the trunk's double width, so it shows d3's trunk 0.1 ns slower than d2's, while release 1.2's unrepeated 1,330 um trunk had 0.052 ns of wire delay after extraction. d3's settings went on to routing.

A fourth tree step, d4, let the trim also remove chained buffers whose input net feeds other branches (``::clock_trim_shared``), where the driver keeps at most 8 loads. It removed 83 buffers and brought the bulk of the tree to 2.478 to 2.664 ns, but the latest sinks, the divider's registers behind two clock gates in a row, rose to 3.159 ns on the estimate: each removal adds the chain's loads to a driver above it, and one of them sat on the trunk's net, whose slew at the root grew to 0.678 ns on the estimate. The setting stays off.

First route
-----------

d3's settings were routed (``make vdll12-finish``, 8 threads, 43 min from the tree step to the final database). Global routing ended with no overflow (Metal2 58%, Metal3 48%, Metal4 24%, Metal5 11% used) and detailed routing with no violation. The clock check on sign-off's extraction of the routed layout, before the post-route repair:

.. code-block:: text

    PASS clock_insertion_slow 2.533ns <=2.700ns
    FAIL clock_skew_slow 0.672ns <=0.600ns
    latest   2.533 ns  clk_core u_channel_bank.g_channel[5].pending_code_word[14]$_DFF_PN0_/CLK
    earliest 1.861 ns  clk_core u_engine.gain_enable$_DFF_PN0_/CLK
    PASS scan_enable_insertion_slow 1.809ns <=2.500ns
    PASS clock_insertion_fast 1.066ns none
    PASS clock_skew_fast 0.248ns none

The placement estimate had read the tree 0.436 ns late (2.969 ns), against 0.307 ns in release 1.2, because it times the 1,500 um trunk without its double width. After extraction the port buffer drives the trunk with 0.071 ns of wire delay and a slew of 0.166 ns at the root. The latest path carries 0.57 ns of chained delay buffers, which the trim could not remove without taking other sinks below its window. The post-route repair's skew balance then padded 28 early sinks and took the skew to 0.552 ns on its own extraction.

To compare the two trunk forms after extraction, d2's tree (the tree builder's repeater kept) was routed as well (6 threads, at low priority beside the other runs) and checked on sign-off's extraction before the post-route repair:

.. list-table::
   :header-rows: 1

   * - trial
     - trunk
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
   * - d2
     - repeater kept
     - 2.686 (``clk_ctrl`` bus registers)
     - 0.668
     - 1.155
   * - d3
     - repeater removed
     - 2.533
     - 0.672
     - 1.066

Without the repeater the tree is 0.153 ns earlier at the slow corner after extraction, while the placement estimate had read it 0.096 ns later, so d3's form was kept.

Trial sign-off
--------------

The post-route repair (``make vdll12-eco``, 4 threads, 44 min) padded 28 early sinks, gave 476 hold endpoints a delay cell in two rounds and routed the changed nets with no violation. ``scripts/signoff.sh`` on its layout (variant ``vdll12_eco``) passed every own script, and sign-off passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for ``vdll12`` before a run with ``--record``:

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for vdll12: run once with --record, and commit it
    PASS clock_insertion_slow 2.509ns <=2.700ns
    PASS clock_skew_slow 0.521ns <=0.600ns
    PASS scan_enable_insertion_slow 1.806ns <=2.500ns

Setup was +0.329 / +2.123 / +2.647 ns and hold +0.167 / +0.088 / +0.026 ns (slow, typical, fast), power 28.93 mW against the goal of 34.3 mW, IR drop 0.441 mV, 1,062,043 um2 of cells (59.7% of the core with the SRAMs). The trial ran at 8 threads and the release run at 6, so the release's layout differs from it.

Release run
-----------

Run release-8 cloned commit 930fbde into a fresh checkout with an empty ``build/`` (a link to an empty folder) and ran ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``. It took 3 h 23 min (11:58 to 15:21), and nothing was committed into the checkout while it ran. The derivative's flow ran on its own 6 threads beside the base's 8, and its sign-off followed release 1.3's.

.. code-block:: text

    SIGNOFF PASS vdll: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vdll_saturation: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vdll12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release 1.2 flow and sign-off exit 0, release 1.3 ECO and sign-off exit 0, vdll12 flow and sign-off exit 0

Every own script passed on all three layouts. Release 1.2's synthesized netlist, scan chains, final DEF and repaired database equal run release-7's byte for byte, and its GDS differs only in the dates of its library and cell records. Release 1.3's ECO database equals release-7's. The derivative's flow gave the same placement, tree, routing and repaired layout at 6 threads as trial d3 at 8 (its synthesized netlist differs only in the source paths of its attributes), so its sign-off figures equal d3's: setup +0.329 / +2.123 / +2.647 ns and hold +0.167 / +0.088 / +0.026 ns (slow, typical, fast), clock insertion 2.509 ns and skew 0.521 ns at the slow corner, ``scan_en`` insertion 1.806 ns, power 28.931 mW, IR drop 0.441 mV, 1,062,043 um2 of cells, 3,246,862 um of wire. The run wrote the derivative's rows of ``runs/signoff.csv``; the other rows did not change. ``signoff run signoff/vdll12.toml --release`` on the same layout then ended SIGNOFF PASS with 30 checks, the record among them (10 min).

The two steps of ``make views`` were run by hand in the same checkout while the derivative's sign-off ran (``scripts/views.sh saturation build/views`` and ``scripts/views.sh vdll12_eco build/views_vdll12``). Both passed 33 of 33 read-back comparisons. Release 1.3's LEF equals release-7's byte for byte and its Liberty values are unchanged. The derivative's earliest clock-to-output of ``s_axi_rdata[0]`` at the fast corner is 1.3763 ns in the early model and 1.3766 ns on the layout.

Mutant survivor of the derivative
---------------------------------

The function checks of the derivative left two survivors. One is the lost reset on ``load_pipeline``, which no legal test reaches (README). The other, mutant 22, holds ``&code_high`` at 0 in ``&code_high & code_carry`` of channel 3's ``code_overflow``. The code phase is kept in carry-save form, and that term cancels the high half's carry out in the sample after the stored state reached exactly 2^32, so that the crossing is not counted twice. The state arises in about one sample in 130,000, and a trace of the twelve runs on the RTL found it 6 times, in channels 4, 5, 8, 10 and 11 and never in channel 3. A hand-made mutant in channel 8 alone failed two runs, and one in channel 3 alone failed none, so the runs observe it where they reach it.

``eco/vdll12/03_overflow.patch`` extends the ``configuration`` run: every channel gets the code word ceil(5 x 2^32 / 84) (0x0F3CF3D0) through the code constants, its configuration is written again so that the phase restarts at a tick, and the following interval reads ``CH_STATUS`` and the correlations. 84 samples then advance the phase by 5 x 2^32 + 64, so every 84th sample leaves the low half's carry held, about 23 times in each channel's interval. Only the ``configuration`` vectors change, after the old end of the run (139,093 to 165,517 cycles at 12 channels). With the patch, ``signoff run signoff/vdll12.toml --only lock,design,bench,coverage,mutants`` passed with 29 of 30 mutants caught and ``load_pipeline`` the only survivor (lines 99.27%, branches 98.62%), and ``--only gatesim`` passed on the synthesized and final netlists of trial d3, whose layout equals release-8's. The patch came after the release commit, so run release-8 signed off the twelve runs without it.
