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
