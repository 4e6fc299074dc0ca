Release 1.3
===========

Release 1.3 adds the saturation status (``IRQ_STATUS.SATURATED``, its enable, ``SATURATION_COUNT`` and version 2 of ``ID``) as a functional ECO on release 1.2's repaired routed database. Release 1.2's sources, constraints and flow are unchanged and ``make`` still rebuilds its database. The change itself is three patches in ``eco/saturation`` and the stage ``eco/stage.sh`` (specification, Functional ECO). This record covers the review of the change request, the bench changes, the trial layouts that shaped the stage, and the release run.

Review and bench
----------------

The change request and a draft of its specification were worked through by a review that did not write the change. It started before the RTL and ended while the first RTL was being written, and the RTL was changed after it. It found ten faults, R24 to R33 in the review table, with the test that covers each. Two changed the design: rate words out of their range count as saturated (R25), and the reads of ``SATURATION_COUNT`` and ``IRQ_STATUS`` around their write edges follow one rule (R24). Two are left as they are and stated in the interface: the write-backs of disabled channels count (R26, it needs a program change), and a tick inside an update clears ``VALID`` for the residual write-backs (R29, a difference from the model that release 1.2 has too).

The bench keeps its twelve runs. ``registers`` checks the new and changed registers' reset values and access, ``engine_access`` times count reads against isolated saturating write-backs in both ``clk_ctrl`` phases and checks ``SATURATED`` with ``irq``, ``discriminator`` drives the rate words out of range, ``collisions`` lands clears around T + U, ``core_reset`` and ``load_reset`` put core resets around a saturating write-back and around T + U, and ``configuration`` checks that a limited operand window adds no count. ``workload`` is unchanged, byte for byte. The hold at 0xFFFF needs at least 235 updates (at most 280 of the 629 write-backs of an update at 8 channels can saturate), so it runs in ``saturation_hold`` (6.3 million cycles, 60 s), outside the twelve runs, from the hand-mutant script ``tests/saturation_mutants.sh`` of the patched copy. That script plants 16 mutants in the new RTL lines: 14 are caught and 2 are unreachable with the program ROM, which a model test proves (no ``u_corr_ram`` or zero-invalid write-back of the program can leave 32 bits). The script fails on a survivor and was seen to fail with the bench's lead check disabled.

Trial layouts
-------------

The trials ran the stage on a copy of run release-5's repaired database, at seven or eight threads.

.. list-table::
   :header-rows: 1

   * - trial
     - stage as run
     - result
   * - e1
     - cone copy of 18 registers, repair before legalization, every wide-wire net kept
     - routed clean, but the router left ``clk_core`` open where it had reworked part of it (``cannot order clk_core`` in the final report)
   * - e2
     - e1 with every wide-wire net laid out again
     - sign-off: ``equiv`` 35 registers differ (``command_busy``, ``response_valid``, ``response_data[31:0]``, ``response_error``), antenna 6 nets, setup -0.420 ns on ``saturation_count[1]``, ``nets_rerouted`` 1,375; DRC, LVS, gate simulation, power, IR drop and every own script passed
   * - e3
     - 36 registers, repair after the cells are legal, fill refilled by the flow's filler placement, diodes and open wide-wire nets in further rounds
     - stopped at the last placement check: 1,644 overlaps, since the filler placement fills sites that the layout's own fill cells already hold
   * - e4
     - e3 with the gaps filled by hand
     - sign-off: setup, hold, antenna, structure and frozen passed; ``equiv`` 33 registers differ (``response_data[31:0]`` and ``response_error`` on the old clock gate's enable)
   * - e5
     - e4 with the clock gate's enable rebuilt
     - sign-off: ``equiv``, ``rtl``, setup (+0.183 ns), hold (+0.084 ns), antenna, structure and frozen passed; ``nets_rerouted`` 1,912
   * - e6
     - b222cc1's stage (release-6b) with nets matched by function as well as by structure, each match proved by SAT, on release-6's rebuilt database
     - sign-off: 30 checks passed, DRC, LVS, ``equiv`` and ``rtl`` among them; ``nets_rerouted`` 916 against the goal of 1,100; the goals check failed only on the pending row, under which nothing failed any more

Each trial decided one change to the stage. e1 showed that the router can leave a wide-wire net open where it reworks part of it, as in release 1.2's repair. Laying every such net out again (e2) closed it but rerouted 231 of them, so the stage now checks every wide-wire net after each routing round and lays out again only those that came out open (46 on e5). e2's equivalence check named the registers that decode the new address register as well, since it compares next-state functions with every register output free, so ``eco/saturation/registers.txt`` lists them. Its setup miss came from the repair judging the new cells at their placement targets before they were legal: the counter's 13-level carry chain then spread over five rows. The repair now runs once every new cell is legal. e3 showed that the flow's filler placement cannot run on a filled layout. e4 showed that the register that a clock gate gates also carries the gate's enable in the equivalence check.

e6 answers the goal on rerouted nets, which release-6b missed with 1,914. A comparison of the DEF files that sign-off's frozen check wrote for release-6b (start and final, read by hand with a script that was not kept) gave 609 new nets, 307 removed, 583 nets with changed pins and 515 rerouted with unchanged pins, so the cone copy itself caused most of the count. It copied 560 gates, since synthesis of the patched RTL builds much of the unchanged read multiplexer from other gates than release 1.2's netlist, and a match by structure finds only nets built alike. The cone copy now simulates both netlists over the same 8,192 input patterns at register outputs, macro outputs and ports and takes a net from the layout where its values equal those of a net of the old netlist, once Yosys's SAT solver has proved the pair equal (``eco/prove_matches.py``). The patterns are biased as well as uniform, since with 4,096 uniform patterns alone 1,545 pairs of nets in the divider's carry logic, which are 1 in 62 of them, look equal and are not. On release-6's database 63 nets were taken by function and all 63 were proved; the copy fell to 229 gates and 90 swept, with 265 cells added. The test ``eco/tests/test_prove_matches.py`` shows the proof refusing a pair that differs.

``eco/compare_routes.py`` compares the final DEF of the start and of the ECO layout net by net. On run release-7's layouts (equal to e6's) it counts 46,936 nets unchanged, 265 new, 90 removed, 262 with changed pins, 202 rerouted with the same pins, 29 wide-wire nets rerouted and 168 wide-wire nets whose only change is the TAPER mark on vias at their pins, which the detailed routing drops. The stage's own log gives the 46 wide-wire nets that the first routing round left open and the second laid out again, as many as on e5 and release-6b. Neither was changed for the release.

ECO stage of the release run
----------------------------

The figures are those of run release-7, and they equal trial e6's (the two ECO databases are equal byte for byte).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - cone copy
     - 24 new registers (16 ``saturation_count``, ``saturation_seen``, ``update_saturated``, ``target_count``, ``irq_status[2]``, ``irq_enable[2]``, the relay, the engine's ``saturation`` and ``clipped``), 36 registers with a new cone (``response_data[31:0]``, ``response_error``, ``response_valid``, ``command_busy``, ``u_axi_slave.irq``), one clock gate with a new enable; 63 nets taken from the layout by function, each proved, none refused; 229 gates copied, 23 of them fanout buffers and 16 enable multiplexers, 90 gates of the old cones swept, 10 old loads moved behind a fanout buffer
   * - repair on the new nets
     - 3 buffers for 2 fanout violations and 2 hold buffers for 13 hold violations (worst hold -0.567 ns before, on ``u_axi_slave.irq``, whose old cone held the hold delay cells that the sweep removed; +0.097 ns after, on the scaled estimates), no endpoint delay cell, no setup violation, no cell of the start resized; the 12 cells that the repair added or resized were placed again
   * - placement
     - 265 new cells placed in the room of 691 fill and decap cells, 278 fill cells over emptied sites, no cell of the start moved
   * - routing
     - 525 nets routed again; round 1 left 4 gate pins over the antenna ratio and 46 wide-wire nets open, round 2 (4 diodes, 46 nets laid out again) left none, and every routed net connects all of its pins

Release runs
------------

Run release-6 was ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` from a clean clone of 9ac9835 with an empty ``build/``, nothing committed into it while it ran, in 2 h 22 min. Its release 1.2 layout is the same as run release-5's (the final DEF, the synthesized netlist and the scan chains are equal byte for byte), and ``signoff/vdll.toml`` passed on it (29 checks) with every own script. The ECO stage ran beside that sign-off, then ``signoff/vdll_saturation.toml`` ran on the ECO layout: 28 checks passed, the goal on rerouted nets stayed open, and DRC failed.

::

    FAIL  drc          3 of 6 items passed, 1490 s
            fail rule/NW.b: 10 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (804.48, 778.68) ...
            fail rule/pSD.b: 1 of 'Min. pSD space or notch ...' at (829.76, 782.46) in vdll_top
            fail rule/pSD.k: 6 of 'Min. pSD area (µm²) = 0.25' at (753.84, 759.78) ...

The markers lie in the register file's area, beside empty sites between cells: at (768.96, 763.56) four sites of a row stand empty between ``FILLER_198_1579`` and a new fill cell. The trials had filled every gap with the flow's filler placement (e2) or had not been through DRC (e4, e5). The change empties the places of the 307 swept gates and of the cells that are placed a second time, and covering the sites that they emptied on release-6's layout takes 898 fill cells, while the start's own empty sites take none. Commit b222cc1 fills them. A clean-checkout run of it did not fit in the session, so run release-6b ran its ECO stage (``bash eco/stage.sh saturation base_eco 8``) and then ``SIGNOFF_ARGS=--record bash scripts/signoff.sh`` on the ECO layout, from a clean clone of b222cc1 with release-6's rebuilt release 1.2 database and its extraction copied into ``build/``.

Run release-6b took 25 min for the stage and 29 min for the sign-off. Its stage copied 560 gates (53 fanout buffers and 16 enable multiplexers among them), swept 307, added 609 cells in the room of 1,444 fill and decap cells, put 898 fill cells over emptied sites, and routed 1,189 nets with new pins in two rounds (13 diodes, 46 wide-wire nets laid out again). ``signoff/vdll_saturation.toml`` ended SIGNOFF OPEN: 29 checks passed, DRC among them, and the goal on rerouted nets was open with 1,914 (``signoff/pending`` then). Setup was +0.183 / +2.060 / +2.622 ns and hold +0.210 / +0.144 / +0.083 ns (slow, typical, fast), power 23.127 mW, and every own script passed on the ECO layout. Trial e6 followed it.

Two clean-checkout runs were started and stopped before they decided anything: one of 294251c, stopped during release 1.2's repair once trial e6 had met the goal, and one of 12ab5cb, stopped after 15 minutes when the local CI run found that the new test of the match proof was copied into the patched sources, where it could not import ``eco/``. Commit d782cfa moved the test to ``eco/tests``.

Run release-7 was ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` from a clean clone of d782cfa with an empty ``build/``, nothing committed into it while it ran, in 2 h 27 min. Its release 1.2 database equals run release-6's byte for byte, and ``signoff/vdll.toml`` passed on it (SIGNOFF PASS, 29 checks) with every own script. The ECO stage ran beside that sign-off, and ``signoff/vdll_saturation.toml`` then passed on the ECO layout: SIGNOFF PASS, 30 checks, none open, DRC and LVS clean, with every own script passing. It wrote ``runs/signoff.csv``. ``signoff run signoff/vdll_saturation.toml --release`` then passed the release bars on the same layout: SIGNOFF PASS, 31 checks, the record among them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-7, equal to release-5)
     - release 1.3 (release-7)
   * - setup, slow / typical / fast
     - +0.230 / +2.271 / +2.727 ns
     - +0.145 / +2.277 / +2.727 ns
   * - hold, slow / typical / fast
     - +0.243 / +0.158 / +0.097 ns
     - +0.245 / +0.159 / +0.094 ns
   * - clock insertion and skew, slow corner (own check)
     - 2.638 ns, 0.542 ns
     - 2.630 ns, 0.542 ns
   * - clock insertion and skew, fast corner (own check)
     - 1.123 ns, 0.237 ns
     - 1.120 ns, 0.237 ns
   * - ``scan_en`` insertion, slow and fast corner (own check)
     - 2.014 ns, 0.849 ns
     - 2.382 ns, 0.953 ns
   * - power, sustained workload, typical corner
     - 22.878 mW (clock network 7.238)
     - 23.100 mW (clock network 7.318)
   * - static IR drop
     - 0.854 mV
     - 0.854 mV
   * - cell area, wire length
     - 826,789 um2, 2,683,543 um
     - 829,912 um2, 2,717,719 um
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 265, 90, 0, 0; 916 (goal at most 1,100)
   * - scan chains
     - 831 to 834 flip-flops
     - 831 to 834, and 853 in chain 3
   * - DRC, LVS
     - clean
     - clean

The worst setup path of the ECO layout runs through the new logic: the carry of ``SATURATION_COUNT``, from ``saturation_count[1]`` to ``saturation_count[12]``, with +0.145 ns at the slow corner. The worst hold path through the copied gates has +0.195 ns at the fast corner (``target_count`` to ``response_error``). Both are read with ``scripts/report_margin.tcl`` and ``REPORT_THROUGH='eco_saturation_*'`` on release-7's sign-off extraction. The accumulator loop keeps +2.255 ns at the slow corner.

``make views`` on release-7's ECO layout built every view, and all 33 read-back comparisons passed. Against release-5's views, the LEF is unchanged byte for byte, and the Liberty models have the same pins, arcs and table sizes; their values moved by 2.4 ps at the median at the slow corner and 0.7 ps at the fast corner (over all 1,884 table values of each model, read with a script outside the flow), at most 0.086 ns in ``bist_fail[2]``'s clock-to-output at the slow corner. The earliest clock-to-output of ``s_axi_rdata[0]`` at the fast corner is 1.3432 ns in the early model (1.3437 ns on the layout).
