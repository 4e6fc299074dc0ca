Release 1.5: spare cells and the metal-only change R26
======================================================

Release 1.5 builds the derivative ``vdll12`` again with spare cells (specification, 12-channel derivative, Spare cells) and makes the change R26 on that layout in the metal layers alone (specification, 12-channel derivative, Metal-only change; interface, version 3). The runs use the flow variants ``vdll12``, ``vdll12_eco`` and ``vdll12_enabled`` on the commit named with each run, the derivative's flow at 6 threads and its post-route repair and metal-only stage at 4, as ``make signoff`` runs them.

Spare cells in the derivative
-----------------------------

Trial s1 (``make vdll12-place``, commit aea60fe) placed 51 clusters of 22 gates, 2 flip-flops and their tie cells. Its farthest control register lay 195.0 um from a cluster (a register of channel 11). The design review of its database after global routing found 2,346 of its 2,448 spares on no supply net: ``global_connect`` skips dont_touch cells, and ``flow/spares.tcl`` had marked them before the connection. The trial was stopped there. ``flow/spares.tcl`` now joins the spares to the supplies first and stops the flow if a spare has a supply pin on no net, and a delay cell and an antenna diode were added to each cluster (commit b709959).

Trial s2 (``make vdll12-eco`` at 6 threads, commit b709959) built the derivative with the 51 clusters of 26 spares: 2,652 spare cells of 28,316 um2, every spare's supply pins on their nets. Placement read 57.2% utilization in the floorplan check, and sign-off 60.9% on the final layout, with 61,542 placed cells and 1,091,066 um2 of cells. The chains held 1,128 to 1,131 flip-flops. The tree step's placement estimate read the following (``make report-cts``, with the trunk's nets once at the plain width and once at their double width by ``flow/trunk_estimate.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - registers and SRAMs, plain width (ns)
     - registers and SRAMs, trunk at its width (ns)
   * - slow
     - 2.246 to 2.964
     - 1.723 to 2.312
   * - fast
     - 1.216 to 1.528
     - 0.749 to 1.006

The post-route repair started from -0.139 ns of setup and -0.075 ns of hold and ended at +0.210 and +0.100 ns on its own extraction (953 nets routed again). ``scripts/signoff.sh`` with ``signoff/vdll12.toml`` then failed two checks:

- clocks: a clock-pin slew of 174.6 ps, against 150 ps, at the typical corner on ``g_channel[5].carrier_carry``'s clock pin, the far end of a leaf net of about 515 um.
- record: the cell area, the excepted endpoints and the power differ from release-8's row, as expected for a new layout; a ``--record`` run writes the new row.

Every other check passed: setup +0.188 / +1.983 / +2.566 ns and hold +0.270 / +0.161 / +0.096 ns (slow, typical, fast), output hold at the fast corner +0.129 ns, clock insertion 2.539 ns and skew 0.563 ns at the slow corner and 1.085 and 0.226 ns at the fast corner by the clock check, ``scan_en`` insertion 2.330 ns, power 30.135 mW (9.01 mW in the clock network), IR drop 0.598 mV, DRC and LVS clean, 4,473 update cycles against 4,474 allowed. Every own script passed.

The post-route repair (``flow/eco.tcl``) now buffers a clock sink that lies farther from its leaf driver than the plan's leaf reach, 400 um in the derivative and off in the base (commit fea8c95). Run e3 (``scripts/eco.sh vdll12 4`` on trial s2's routed database) buffered 6 such sinks and routed 2,006 nets again, and was cut off in detailed routing when its machine was shut down.

Fast-corner hold of release 1.4
-------------------------------

Release-8's fast hold of +0.026 ns was an output hold: ``irq`` against the forwarded ``clk_ctrl_out``, whose port buffer is an ``sg13g2_buf_1``. The flow's constraints false-path the hold of the bus outputs, which the integration notes budget at the top instead, so the post-route repair does not see it. On trial s2 the fast corner's worst output hold read +0.129 ns and the worst hold inside the block +0.096 ns.

Metal-only stage
----------------

The R26 mapping (``eco/spare_map.py``) on trial s2's routed database changed 4 registers (``u_engine.saturation``, ``loop_again[0]``, ``loop_again[1]``, ``u_regfile.response_data[8]``), kept 16 listed registers unchanged, gave the two loop-index clock gates a new enable, put 12 new ``update_enabled`` registers on spare flip-flops of their channels' clusters, and used 69 spare gates: 13 ``mux2``, 8 ``nand2``, 8 ``nor3``, 7 ``inv``, 7 ``o21ai``, 6 ``buf_4``, 5 ``a21oi``, 5 ``nand3``, 5 ``nor2``, 2 ``a22oi``, 2 ``and2`` and 1 ``or2``. It dropped 81 tie nets and listed 140 nets to route. Before routing, the change's endpoints read at least +0.639 ns of setup at the slow corner and +0.226 ns of hold at the fast corner.

In the first routing trials the held nets' wires over the spares' pins shorted with the new wires. The stage now lays out again, in a further round, every held net that the router reports against a changed one, unless it reaches Metal5. One early count of 19 violations was taken while 53 changed nets with brackets in their names were skipped without notice; ``eco/metal_route.tcl`` now finds such names and stops on a net it cannot find. With all nets routed, trial mr2 read 530, then 199, then 177 violations in its first three rounds, and was stopped with the machine. Two changed nets had wiring on Metal5 (``channel_read_data[8]`` and channel 4's ``enabled``); they are routed below it and stand as the frozen check's exceptions, checked by ``eco/metal_except.py``. Six changed nets broke an antenna ratio in one round, and the jumper repair after global routing mended one of two.

Trial mr3 (``eco/metal.sh`` on the derivative's routed database before its post-route repair, commit 1fc07a2 with the release of held nets over the spares' pins, the form of commit fdefb1e) laid out again, from its first round, the 111 held nets with a wire on Metal1 or Metal2 or a Via1 within 0.5 um of one of the 551 spare pin shapes that the change joins; 2 more such nets were kept for their Metal5 wiring. Its first round's detailed routing went from 741 violations to 230, 180, 3, 2 and 0, so the clearance release, not the further rounds, mends the pin access. Six changed nets were then over an antenna ratio: the jumper repair after global routing cannot lift a net above Metal4, the top layer of the change. The diodes were at first picked nearest to the centroid of a net's violating gates, up to 243.8 um away, and the trial was cut off in its second round with its machine. The stage now gives each violating gate the free spare diode nearest to it, shared by the gates of a net within 20 um (commit fdefb1e).

Run release-9
-------------

Run release-9 was ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` from a clean clone of fdefb1e with an empty ``build/``, started at 23:05 UTC on a machine of 15 cores. It was stopped by hand at 02:35, 3 h 30 min in, and so is not a release run:

- Release 1.2's layout, rebuilt by the flow and its post-route repair: ``signoff/vdll.toml`` passed (SIGNOFF PASS, 28 checks), with every own script. The 15 figures that the run wrote to ``runs/signoff.csv`` equal the committed row of release-8 in every digit (setup +0.229521 ns, hold +0.097188 ns, 22.8778 mW, 2.68354e+06 um of wire, 826,789 um2 of cells among them). The databases of release-8 are not on this machine, so the layouts were not compared byte for byte.
- Release 1.3's ECO layout: ``signoff/vdll_saturation.toml`` passed (SIGNOFF PASS, 29 checks), with every own script, and its 15 figures too equal release-8's row.
- The lock check read N/A in both: the clone stood outside the folder that holds the locked files, so nothing was compared. A release clone must stand beside that folder, as the project's own folder does.
- The derivative: its flow reached GDS in 1 h 29 min at 6 threads, the post-route repair (4 threads) ended at 01:45, and the floorplan check and the scan checks passed (chains of 1,128 to 1,131 flip-flops). The target ``eco-enabled`` then depended on ``vdll12-eco``, which ran the post-route repair a second time in full, since ``scripts/eco.sh`` has no check of its own inputs. The run was stopped in that second repair. ``make eco-enabled`` no longer makes the repaired layout (commit 985dbd5).

``runs/release-9.sha256``, written by ``sha256sum`` in the run's clone, holds the digests of the synthesized netlist, final DEF and GDS of release 1.2's repaired layout, release 1.3's ECO layout and the derivative before repair, so that a later run on any machine can compare its layouts with this one byte for byte (``sha256sum -c runs/release-9.sha256`` from the project's root).

The run's first derivative repair, ``vdll12_eco``, was copied out before the second one removed it, and the dev runs below and the derivative's sign-off below start from that copy.

Metal-only stage on run release-9's derivative
----------------------------------------------

Trial mr4 (``eco/metal.sh`` at 4 threads, commit fdefb1e, on release-9's derivative before its post-route repair) laid out again 111 held nets over the used spares' pins in its first round, whose detailed routing ended with no violation and 6 changed nets over an antenna ratio, one gate each, at 223 to 308 against 200 on Metal3. The diode step then read every gate of those nets from the antenna report, not only the violating ones, and attached 11 diodes; the second round ended with no violation and no antenna violation. Sign-off's frozen, equivalence, antenna and routing checks passed on the layout, but ``cells_removed`` read 92: the 81 tie cells of the used spares and the 11 of the diodes, whose nets the stage had destroyed, are cells on no net, which sign-off counts as removed. Its setup and hold misses were those of the unrepaired base.

Trial mr5 (commit fba3166 form, same base) keeps each emptied tie net on its tie cell, without its wire, and gives a diode only to a violating gate: 6 diodes, 257 nets routed in the second round, 87 tie nets emptied. Sign-off's structure, frozen, equivalence, antenna and routing checks passed, with ``cells_removed`` 0 and ``nets_rerouted`` 334.

Trial mr6 (the same code on release-9's repaired derivative ``vdll12_eco``) laid out again 114 held nets in the first round and 119 in the second, attached 5 diodes (0 to 206 um from their gates) and routed 259 nets with no violation. Its full sign-off (``scripts/signoff.sh``) failed two checks of 32, the record, which has no row for the configuration until a ``--record`` run writes one, and the electrical check:

::

    FAIL  electrical   17 of 19 items passed, 123 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst spare_regfile_1_nor3_1_0/A 2.605 ns (at most 2.507), place14691/A 2.605 ns (at most 2.507)

The register file's spare ``nor3`` took its input from the net of an ``a221oi_1`` 498 um away, which the post-route repair had buffered (``place14691``) towards the old cone's ``or4``; that buffer's output ends 73 um from the spare. The mapping now gives a new gate's input the buffered copy of its signal whose pins lie nearest to its spare (commit c67953c). That copy, ``net14689``, had wiring on Metal5, so it is the configuration's third frozen exception.

Trial mr7 (commit c67953c with the frozen exception of ade5548, on the same base) took the copy ``net14689`` for that input: the one input moved, 20 gates of the old cones left without loads, 119 held nets laid out again in the second round, 5 diodes, 259 nets routed in the last round with no violation and no antenna violation, and 86 tie nets emptied, 345 nets with new wiring in all (``eco_size.txt``). ``scripts/signoff.sh`` with the derivative's ECO configuration (its dev copy, whose only other difference is the variant's name) passed 30 of 31 checks, DRC, LVS, ``equiv``, ``rtl``, antenna, frozen, electrical and goals among them, with the record failing for want of a row:

- ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0; ``nets_rerouted`` 334 against the stage's own count of 345, now the goal.
- setup +0.032 / +2.043 / +2.606 ns and hold +0.160 / +0.093 / +0.045 ns (slow, typical, fast); the worst setup path, ``u_regfile.target_ram[0]`` to ``u_regfile.response_data[13]``, is the register file's, whose cone the change joins (+0.088 ns on the base).
- power 31.82 mW (10.70 mW in the clock network) against the goal of 34.3 mW, IR drop 0.699 mV, 4,473 update cycles in the workload run and at most 4,474.
- own scripts: scan shift through all 8 chains, four-state reset simulation, densities, TopMetal2 and feed points passed; the clock check failed at the slow corner with the base's own figures, insertion 2.768 ns and skew 0.636 ns (fast corner 1.173 and 0.257 ns), and ``scan_en`` insertion read 2.315 ns.

Derivative with spares, run release-9's layout
----------------------------------------------

``scripts/signoff.sh`` with ``signoff/vdll12.toml`` on release-9's repaired derivative (the copy above, commit fdefb1e's flow) passed 29 of 30 checks; the record failed as expected for a new layout (cell area 1,104,995 against 1,062,040 um2, power 31.81 against 28.93 mW, setup +0.088 against +0.329 ns, 14,502 against 14,284 excepted endpoints). Setup read +0.088 / +2.043 / +2.606 ns and hold +0.160 / +0.093 / +0.045 ns (slow, typical, fast), clock-pin slew 118 ps at most (trial s2: 174.6 ps), coverage 99.27% of lines and 98.62% of branches, mutants 29 of 30 and 20 of 20 in control logic, power 31.81 mW, IR drop 0.699 mV. The own clock check failed at the slow corner: insertion 2.768 ns and skew 0.636 ns, both at ``g_channel[5]``'s ``pending_code_word[14]`` and ``carrier_carry``, two of the 6 far sinks that the repair had put behind a buffer each. The fast corner read 1.173 and 0.257 ns, ``scan_en`` 2.313 and 0.989 ns. The post-route repair's far-sink step was the cause: a buffer in front of a sink is a stage deeper than its leaf.

Trial t1 (``scripts/eco.sh`` at 4 threads on release-9's derivative before repair, commit e1dcc16's far-sink step with the padding target still at 0.55 ns) moved the 6 far sinks to 4 copies of their leaf drivers and routed 956 nets again (release-9's repair: 2,006, with 1,082 padding buffers against t1's 39). Sign-off's parasitics, slack, clocks and electrical checks passed (setup +0.188 ns and hold +0.047 ns at worst, clock-pin slew 85 ps). The own clock check read insertion 2.625 ns, within 2.7, and skew 0.649 ns, over 0.6, at the slow corner, from 1.976 ns (``u_engine.rate_write``) to 2.625 ns (``g_channel[5]``'s ``carrier_low[6]``); the fast corner passed at 1.090 and 0.233 ns. The repair's own estimate had ended at 1.980 to 2.522 ns, a spread of 0.543 ns, so it read the latest sink 0.103 ns early. The derivative's padding target is now 0.45 ns on that estimate (commit e1dcc16), and trial t2 runs the repair with it.

Trial t2 (the same repair with the padding target of 0.45 ns, commit e1dcc16) ended its balance at 2.044 to 2.522 ns on the estimate, 0.479 ns after its three rounds, with 354 padding buffers, and routed 1,382 nets again. Sign-off's parasitics, slack, clocks and electrical checks passed: setup +0.185 / +2.037 / +2.598 ns and hold +0.111 / +0.068 / +0.045 ns (slow, typical, fast), clock-pin slew 84 ps. The own clock check passed at both corners: insertion 2.624 ns and skew 0.559 ns at the slow corner, 1.090 and 0.203 ns at the fast corner, ``scan_en`` insertion 2.310 and 0.987 ns. Only these checks were run on t2; the full sign-off, the metal-only stage on its layout and the release run are still to do.

