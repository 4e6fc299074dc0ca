BIST level change and reset assertion timing
============================================

A level held high on ``bist_start`` through a core reset, or raised during one, started a memory BIST run after the release, which zeroed every RAM that the reset must leave untouched, and the assertion of each domain reset into the SRAM pins and the bus slave was timed by no run. The change (patch set ``eco/bist_level``, review R55) and the own check of the reset assertion paths (``scripts/check_reset_paths.tcl``, review R56) are laid out once on each delivered block: as a functional ECO on release 1.3's layout for ``vdll_top`` (flow variant ``bist_level``) and in a new run of the 12-channel derivative with spares. The runs below were made on one machine from the commits named, with the base flow at 8 threads, the derivative's at 6, the post-route repairs at 4 and the functional ECO stages at 8.

The change
----------

Resetting the pin register and the previous level to 1 would mend the fault too, but it changes the encoding of both registers, and 66 registers and three clock gates' enables read them through ``bist_rising``, so the functional ECO would rebuild all of their cones. The pin register instead follows the pin only once a new core-reset register, ``bist_low_seen``, has sampled the pin low out of reset. Both existing registers keep their reset value, so the cone copy takes one register and the pin register's new cone.

The bench's ``bist`` run carries the new sequence after its last update (a run of its own would pass the bench's limit of 12 runs). Without ``01_rtl.patch`` it fails:

.. code-block:: text

   MISMATCH cycle 84221: read 0008: expected 00000400 under mask ffffffff response 00, got 00000408 response 00
   MISMATCH cycle 84245: read 1030: expected 98f0d77f under mask ffffffff response 00, got 00000000 response 10
   MISMATCH cycle 84269: read 21d8: expected 09037b9c under mask ffffffff response 00, got 00000000 response 10
   BENCH FAIL: 10 mismatches

With the patch, lock, design and bench pass on the 8-channel copy, the derivative's and the copy with the change R26.

Run b1: release 1.2 and 1.3 again
---------------------------------

``make eco check`` and ``eco/stage.sh saturation base_eco 8`` rebuilt release 1.2's repaired layout and release 1.3's ECO layout. Against the digests of run release-9, the final DEF of both and release 1.2's synthesized netlist match. Release 1.3's netlist differs in its ``src`` attributes alone, which carry the real path of the build folder. Each GDS differs in the write times that its BGNLIB and BGNSTR records hold (2026-12-27 14:52:56 for release 1.2), so ``scripts/gds_digest.py`` now hashes a GDS with those dates set to zero. A second ECO stage of release 1.3 with the changed cone copy and stage (variant ``saturation_check``) gave the same DEF and the same date-free GDS digest.

``scripts/signoff.sh`` on release 1.2's layout: SIGNOFF PASS (30 checks, the record's 17 figures equal to the row in ``runs/signoff.csv``) and every own script passed. On release 1.3's layout: SIGNOFF PASS (31 checks), and every own script passed but the new reset check at the slow corner:

.. code-block:: text

   FAIL reset_core_to_slave_setup_slow -0.221ns >=0ns
     endpoint u_axi_slave.irq$_DFF_PN0_/D
     8    0.205    0.537    0.522   12.044 v eco_saturation_cell_468/X (sg13g2_buf_2)
     3    0.039    0.217    0.673   12.717 v u_regfile.irq_enable[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)

Release 1.3's cone copy hung the reset pins of its new registers at the register file's east end on ``eco_saturation_cell_468``, about 560 um away, and the path from the clear arc of ``irq_enable[2]`` then passes four hold delay cells before the slave. The check was seen to fail on a bad input first: with the core period set to 3 ns in a copy of the constraints, it failed three groups on release 1.2's tree database (core to SRAM -3.177 ns) and exited 1, and without a SPEF it stopped at once.

Functional ECO ``bist_level``
-----------------------------

``eco/stage.sh bist_level saturation 8`` is the first functional ECO on a layout that an earlier one made, and it stopped three times before it ran through:

- The new register joined ``clknet_4_9__leaf_u_engine.issue_pipeline_..._GCLK``, a leaf behind an engine clock gate, since release 1.3's resynthesized netlist names its gates differently from the layout. The cone copy now lets a register on an ungated clock take only a leaf that the layout shows to be ungated (``clknet_leaf_108_clk_core_regs``).
- The fill of the copied cells took the name ``ECO_FILL_1``, which release 1.3 had used. Fill and diode names take the next free number.
- ``repair_timing`` with 0.2 ns of margin tried to buffer a held net on release 1.3's worst path (+0.145 ns, signed off) and stopped (ODB-0372). The margin is now just under the start's worst slack where that is lower (0.144 ns here).

``eco/bist_level/edits.tcl`` moves the reset pins of ``irq_enable[2]``, ``irq_status[2]`` and ``saturation_count[0]`` to the core reset leaf nearest to each. The run: 5 cells copied (the new register and 4 gates), 4 added by the repair, 1 antenna diode, 17 fill and decap cells removed for room, no cell of the start moved or resized, 18 nets routed again and 40 wide-wire nets laid out again in a second round.

Run d1: the derivative
----------------------

``make vdll12-eco vdll12-check NUM_CORES=6`` from the derivative's new sources. The spare script stopped the first placement: a register of the register file lay 246.8 um from every cluster. The plan's counts are now minimums, and the unit with the farthest register takes a cluster at a time (56 clusters, farthest register 194.4 um). On the global route the own reset check, on placement estimates, read -0.104 ns into ``A_MEN`` of ``u_gain0_ram``:

.. code-block:: text

     8    0.056    0.092    0.187    4.759 v core_reset_tree_0_351/X (sg13g2_buf_4)
     5    0.052    0.279    0.429    5.188 v u_update_control.gain_bank$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     8    0.118    0.607    0.647    5.835 v place18346/X (sg13g2_buf_1)
     5    0.079    1.035    1.111    6.946 ^ u_update_control.gain_bank_sg13g2_nor2b_1_A/Y (sg13g2_nor2b_1)
     1    0.103    0.654    0.830    7.776 ^ u_update_control.gain0_enable_sg13g2_a21o_1_X/X (sg13g2_a21o_1)
                                    -0.104   slack (VIOLATED)

The post-route repair now times the reset assertion with the preset and clear arcs on. Its first run did so with nothing set false: it read -8.99 ns on paths into registers that are in reset themselves, ended at -4.405 ns on its estimate, and sign-off failed a functional path (``u_mem_bist.expected_pending`` to ``fail[2]``, -0.151 ns at the slow corner). That layout was dropped. The second run keeps only the paths into the SRAM pins and the slave's data inputs and sets the rest false (specification, Timing repair).

Results
-------

Sign-off of the BIST level ECO (``scripts/signoff.sh`` with ``signoff/vdll_bist_level.toml``): the first run measured 9 cells added and 63 nets rerouted against goals not yet set, which are now the goals. The second run passed 30 checks and failed the record alone, which has no row for the new configuration. Setup +0.152 / +2.277 / +2.728 ns and hold +0.245 / +0.160 / +0.095 ns (slow, typical, fast), frozen against release 1.3's layout with no cell moved, removed or resized, power 23.11 mW, IR drop 0.854 mV, DRC and LVS clean. Every own script passed, the reset assertion check among them (core reset into the slave +0.824 ns at the slow corner, from -0.221 ns), with clock insertion 2.629 ns and skew 0.541 ns at the slow corner (1.120 and 0.238 ns fast) and ``scan_en`` 2.382 ns.

Sign-off of run d1's repaired derivative (``signoff/vdll12.toml``): every check passed but the record (cell area 1,095,119 against 1,062,043 um2, power 31.53 against 28.93 mW, setup +0.083 against +0.329 ns, excepted endpoints, all from release-8's row). Setup +0.083 / +2.238 / +2.649 ns, hold +0.193 / +0.115 / +0.068 ns, power 31.53 mW (clock network 10.42 mW), IR drop 0.755 mV, DRC and LVS clean. Own checks: clock insertion 2.546 ns and skew 0.492 ns at the slow corner (1.084 and 0.203 ns fast), ``scan_en`` 2.069 ns, reset assertion into ``A_MEN`` +0.396 ns, every own script passed.

.. list-table:: Reset assertion paths, worst slack (ns), setup at the slow corner / hold at the fast corner
   :header-rows: 1

   * - layout
     - core reset to SRAM pins
     - core reset to slave
     - bus reset to slave
   * - release 1.2 (b1)
     - +0.866 / +0.814
     - +1.503 / +0.932
     - +8.154 / +0.723
   * - release 1.3 (b1)
     - +0.858 / +0.818
     - -0.221 / +0.930
     - +8.134 / +0.728
   * - BIST level ECO (b1)
     - +0.750 / +0.817
     - +0.824 / +0.930
     - +8.134 / +0.728
   * - derivative (d1)
     - +0.396 / +0.920
     - +1.572 / +0.643
     - +7.311 / +1.065

The views of the ECO layout (``scripts/views.sh bist_level``) and of release 1.3's (``scripts/views.sh saturation``) each passed 33 of 33 read-back comparisons. The LEF files are equal. The Liberty values moved by at most 0.176 ns, all in ``bist_start``'s setup and hold; the largest elsewhere is 0.030 ns (``scan_out[4]``).

Not run: a ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, so the record fails on both new layouts.

Trial mr8: the change R26 on run d1's derivative
------------------------------------------------

``eco/metal.sh enabled vdll12_eco 4 vdll12_enabled`` first stopped at its check of the ``[frozen]`` exceptions, since on the new base other changed nets reach Metal5 (the enable nets of channels 1 and 10 and two nets of the register file's read and count cones), and then ran through with them listed: 58 spare gates, 8 diodes, 238 nets routed in the fourth round and 78 tie nets emptied. Its sign-off was stopped after five checks had failed on one combinational loop:

.. code-block:: text

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (place14323, place14324, spare_channel2_0_buf_4_0)
   fail registers: 14 of 8940 registers' next states differ from the synthesised netlist: u_regfile.response_data[0], ...
   fail final/test=workload,vectors=vectors: fails from seed1, seed2, seed3, ones: BENCH FAIL: ID read gave 5644ab3d response 00

``place14324`` and ``place14323`` are the repair's buffer chain of a register file net. The spare map moved ``place14324``, an old load of that net, behind the spare buffer and fed the spare buffer from ``net14321``, the chain's own output, which it had picked as the nearest buffered copy. The map must not take a copy that lies downstream of a load it moves. That fix was not made in this run.
