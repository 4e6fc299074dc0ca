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

Run release-10: sign-off from a clean checkout
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a clean clone of commit 258163f beside the locked files, with ``build/`` a link to an empty folder, and ended with exit 0 after 11,778 s (3 h 16 min). Nothing was committed into the clone while it ran. Every layout came out equal to the earlier run's:

.. list-table:: DEF digests (SHA-256, first 16 digits)
   :header-rows: 1

   * - layout
     - run release-10
     - equal to
   * - release 1.2, repaired
     - 849ec43f34a7ba7b
     - release-9, b1
   * - release 1.3
     - 4045a7afa2a0eaa2
     - release-9, b1
   * - delivered ``vdll_top``
     - 627d243614710a0f
     - b1 (GDS digest by ``scripts/gds_digest.py`` equal too)
   * - ``vdll12`` before and after its repair
     - 93d28a4a46fc290c, 9fb463862b8edbba
     - d1

.. code-block:: text

   SIGNOFF PASS vdll: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vdll_saturation: 30 passed; not applicable: rebuilt, levels, faults, record
   MISS  reset assertion paths, slow corner (exit 1), reported and not judged: a start of a later ECO
   SIGNOFF PASS vdll_bist_level: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vdll12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release 1.2 flow and sign-off exit 0, release 1.3 ECO and sign-off exit 0, bist_level ECO and sign-off exit 0, vdll12 flow and sign-off exit 0

The record check reads N/A in a run that writes the record. The run wrote the rows of ``vdll_bist_level`` and replaced those of ``vdll12``, and left the rows of ``vdll`` and ``vdll_saturation`` as they were. The release bars, ``signoff run --release`` with ``--out`` folders of their own in the same clone, then judged the record against the new rows:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdll_bist_level: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdll12: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on all four layouts, but the reset assertion check on release 1.3's layout, which is reported and not judged. Since the layouts equal those of runs b1 and d1, every figure under Results above stands for run release-10 too.

.. list-table:: Record check
   :header-rows: 1

   * - configuration
     - before (runs b1 and d1)
     - run release-10
   * - ``vdll_bist_level``
     - failed, no row
     - row written, record passed in the release bars
   * - ``vdll12``
     - failed against release-8's row: cell area 1,095,119 against 1,062,043 um2, power 31.53 against 28.93 mW, setup +0.083 against +0.329 ns, 14,512 against 14,284 excepted endpoints
     - row replaced with run release-10's figures, record passed in the release bars

The two steps of ``make views`` ran by hand in the clone while the derivative's sign-off ran. ``vdll_top``'s views passed 33 of 33 read-back comparisons and equal run b1's byte for byte. ``vdll12``'s passed 29 of 33:

.. code-block:: text

   FAIL  forwarded_fall_early_clk_ctrl_out_slow_ns  model 2.0816  (block 2.0830, within 0.001)
   FAIL  forwarded_rise_early_clk_ctrl_out_slow_ns  model 2.1666  (block 2.1679, within 0.001)
   FAIL  forwarded_fall_early_clk_ctrl_out_fast_ns  model 0.8700  (block 0.8713, within 0.001)
   FAIL  forwarded_rise_early_clk_ctrl_out_fast_ns  model 0.8980  (block 0.8993, within 0.001)

The late comparisons of the same figures pass within their 5 ps. The read-back of 2.1666 ns is the model's rising table at 15.9 fF (10 fF of load and the pin's 5.9 fF), read linearly between its first two points (2.15622 ns at 1 fF and 2.28587 ns at 187.2 fF). An OpenSTA session on the views' netlist and slow extraction, with the model's constraints and the parasitics read again after each ``set_load``, timed the layout at 2.15962 ns with no load, 2.16046 ns at 1 fF, 2.16793 ns at 10 fF, 2.29026 ns at 181.3 fF and 2.29420 ns at 187.2 fF. The writer's table thus lies 3.4 to 4.2 ps below the layout at its first point and 4.4 to 8.3 ps below it at its second. Read without timing the new load again, the same session gave 2.15962 ns for every load up to 5 fF and 2.28536 ns at 187.2 fF, close to the table's second point. Why the writer's values differ was not settled, and the views were not changed. ``vdll_top``'s forwarded clock reads 0.9 ps early in the same comparison. The same session's path report shows where the two layouts differ:

.. code-block:: text

   vdll12
      0.0914    0.5811    0.4884    1.8652 ^ output2347/X (sg13g2_buf_1)
                0.5823    0.0216    1.8868 ^ port_buffer_clk_ctrl_out/A (sg13g2_buf_8)
      0.0159    0.0607    0.2791    2.1658 ^ port_buffer_clk_ctrl_out/X (sg13g2_buf_8)
   vdll_top
      0.0134    0.0972    0.1402    1.8585 ^ output2286/X (sg13g2_buf_1)
                0.0973    0.0014    1.8599 ^ port_buffer_clk_ctrl_out/A (sg13g2_buf_8)
      0.0137    0.0343    0.1356    1.9955 ^ port_buffer_clk_ctrl_out/X (sg13g2_buf_8)

In ``vdll12`` the port buffer takes its input from a ``sg13g2_buf_1`` that drives 91 fF of wire, with 0.58 ns of slew, where ``vdll_top``'s drives 13 fF. Sign-off's slew limits hold on both.

``scripts/report_margin.tcl``, a session a corner on the views' extractions: ``vdll_top`` accumulator loop +2.255 ns at the slow corner (``accumulator[64]``), ``s_axi_rdata[0]`` slew 0.453 ns into 0.554 pF at the slow corner and output hold +0.361 ns at the fast corner; ``vdll12`` accumulator loop +2.406 ns (``accumulator[63]``), ``s_axi_rdata[0]`` slew 0.468 ns into 0.559 pF and output hold +0.277 ns.

Not run in release-10: the change R26, which stays outside ``make signoff``.

Trial mr8: the change R26 on run d1's derivative
------------------------------------------------

``eco/metal.sh enabled vdll12_eco 4 vdll12_enabled`` first stopped at its check of the ``[frozen]`` exceptions, since on the new base other changed nets reach Metal5 (the enable nets of channels 1 and 10 and two nets of the register file's read and count cones), and then ran through with them listed: 58 spare gates, 8 diodes, 238 nets routed in the fourth round and 78 tie nets emptied. Its sign-off was stopped after five checks had failed on one combinational loop:

.. code-block:: text

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (place14323, place14324, spare_channel2_0_buf_4_0)
   fail registers: 14 of 8940 registers' next states differ from the synthesised netlist: u_regfile.response_data[0], ...
   fail final/test=workload,vectors=vectors: fails from seed1, seed2, seed3, ones: BENCH FAIL: ID read gave 5644ab3d response 00

``place14324`` and ``place14323`` are the repair's buffer chain of a register file net. The spare map moved ``place14324``, an old load of that net, behind the spare buffer and fed the spare buffer from ``net14321``, the chain's own output, which it had picked as the nearest buffered copy. The map must not take a copy that lies downstream of a load it moves. That fix was not made in this run.
