Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan and the requirements later found R13 to R18, the hand-off of release 1.0 and the runs of release 1.1 found R19 to R22, the power review of release 1.1 found R23, the review of the saturation status change request of release 1.3, started before its RTL, found R24 to R33, the review of the 12-channel derivative's plan, before its first routing, found R34 to R40, and the review of the derivative's spare plan, the change R26 and its mapping onto the spares, on the first placement with spares, found R41 to R49, the metal-only stage's trials on the derivative's routed layouts of release 1.5 found R50 to R54, and checks of the delivered blocks found R55 and R56. Each finding below held for the plan as first written. The fix is part of the specification, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The divider's first ``clk_ctrl`` edge falls on an even or an odd core edge, and no pin tells the processor which. In the wrong phase a bus output arrives about 3.2 ns after the processor's edge.
     - high
     - ``clk_ctrl`` is forwarded on ``clk_ctrl_out`` as a generated clock on the port, and the bus and ``irq`` budgets count from it.
     - sign-off timing of the bus ports in ``func`` at both corners
   * - R2
     - A Newton reciprocal square root seeded from a stored value stays at zero from a zero seed, and converges to the negative root from a seed above 1.73 times the true value, as when a channel moves to a much farther satellite.
     - high
     - Every root is seeded from its argument alone (leading-zero count and a 16-entry table, error below 2^-5) and takes exactly three iterations.
     - model tests of the seed bound and of the shortest and longest ranges; bench run ``test=rsqrt``
   * - R3
     - A processor write of a 64-bit word lands half before and half during the engine's read-modify-write of it, and the stored value tears.
     - high
     - RAM accesses to the engine's RAMs wait until the load while an update runs. Writes to the active gain bank get SLVERR.
     - bench run ``test=engine_access``
   * - R4
     - A core register holding bus read data for one core cycle is missed when that cycle is not a ``clk_ctrl`` edge, and a bus strobe seen for two core cycles clears an event twice.
     - medium
     - The divider's toggle is the core domain's phase signal. Core-to-control values are held to the next ``clk_ctrl`` edge, and control-to-core strobes act in one core cycle.
     - bench run ``test=engine_access`` (accesses and clears at both ``clk_ctrl`` phases)
   * - R5
     - A disabled channel gives 0/0, and a channel without signal gives an unbounded frequency quotient that moves the shared states.
     - medium
     - Both quotients are bounded to plus and minus one, with defined results for zero denominators, and a per-channel valid bit forces an unready channel's residuals to 0.
     - model divider tests; bench run ``test=discriminator``
   * - R6
     - A bus reset edge inside the setup window partly clears a command to a core register, and a core reset after a read handshake leaves the master without a response.
     - medium
     - Each reset clears its own domain only, command registers clear synchronously, and a transfer cut by ``rst_n`` completes with SLVERR.
     - bench runs ``test=core_reset`` and ``test=bus_reset``
   * - R7
     - BIST takes the RAMs during an update without the macros' guard cycle around ``A_BIST_EN``, and the engine computes from test data.
     - medium
     - BIST is a third owner in the wrappers, starts only between updates, has the guard cycles, and makes ticks overruns and RAM accesses SLVERR while it runs.
     - bench run ``test=bist``
   * - R8
     - Shifting a 0 through a reset synchronizer's scan flip-flop clears its whole domain during shift.
     - medium
     - In ``test_mode`` the resets come from ``rst_n`` directly, held high in shift.
     - scan shift simulation
   * - R9
     - With regions taken from the macro positions the channel bank's region is over 80% dense after repair and the engine's about 20%.
     - medium
     - Regions are sized from their own cells.
     - floorplan check in CI and the first placement's density picture
   * - R10
     - A PRN or code phase change takes effect mid-interval, so one interval is correlated with two codes.
     - medium
     - Channel configuration goes through shadow registers taken at the next tick.
     - bench run ``test=configuration``
   * - R11
     - About 1,000 register-driven SRAM inputs need up to 1.05 ns of hold at the slow corner.
     - low
     - Delay cells beside each macro, counted in the area.
     - sign-off hold at both corners
   * - R12
     - An early SRAM clock tap of over 0.6 ns would break the skew target.
     - low
     - The SRAM clock pins stay on the balanced tree.
     - the project's insertion delay and skew measurement, macro pins included
   * - R13
     - The mapper steers each channel by range rate and drift only. A replica that lags its signal by 30 m reports 30 m at every tick, the filter moves the clock bias by K times 30 m each tick, and no replica ever moves.
     - high
     - Each channel's replica range is integrated from the code words applied, and (predicted range - replica range) / tick length is added to the range rate used for the code word.
     - model test of the closed loop with a 30 m lag; bench run ``test=workload``
   * - R14
     - A navigation data bit change reverses the prompt, so dot is near -1 and the rule "dot greater than the magnitude of cross" returns the wrong full-scale sign about 25 times in 1,000 ticks.
     - high
     - When dot is negative, cross and dot are both negated before the rule.
     - model divider test with a reversed prompt; bench run ``test=discriminator``
   * - R15
     - An asynchronous assertion of ``rst_n`` clears core response registers and SRAM address registers between clock edges while the bus slave and the macros sample them.
     - medium
     - ``rst_n`` is asserted as well as released through its synchronizer on ``clk_core``.
     - bench run ``test=core_reset``; sign-off recovery and removal checks of the release; the own check of the assertion paths with preset and clear arcs (``scripts/check_reset_paths.tcl``), from the synchronizer's output and ``bus_hold`` to every SRAM input pin and every data input of the bus slave, at the slow and fast corners on every delivered layout
   * - R16
     - One staging register serves reads and writes of 64-bit words, so a handler that reads between the halves of a write joins its read data to the written word.
     - medium
     - Separate read and write staging registers, each tagged with its word, and SLVERR on a high half without a matching tag.
     - bench run ``test=registers``
   * - R17
     - With both resets low the divider stops, so command registers that clear on ``clk_ctrl`` keep a random strobe, which acts when the resets are released.
     - medium
     - The divider has its own synchronizer, and both domain resets stay asserted for 4 core cycles after it restarts.
     - bench run ``test=bus_reset`` (both resets together); sign-off gate simulation from random starts, not yet run
   * - R18
     - The first frequency error after a PRN change pairs the new satellite's prompt with the previous interval's prompt, which came from the old one, so an arbitrary error up to full scale enters the shared states.
     - medium
     - ``VALID`` waits for two whole intervals with the present configuration, so both residuals of the channel are 0 at the tick that takes the change and at the next one.
     - bench run ``test=prn_change``
   * - R19
     - The bus to the processor runs across the die, but the block was timed with 10 fF on each output, and most outputs were driven straight from a hold delay cell. At 300 fF the slew at ``s_axi_rdata[0]`` reaches 1.9 ns.
     - medium
     - A buffer beside every switching output pin, ``sg13g2_buf_8`` on the north edge, with any hold delay ahead of it. The north-edge outputs are timed with 0.55 pF, derived from 3.0 mm of bus wire.
     - sign-off electrical checks and output timing in both modes at both corners, run release-4
   * - R20
     - A change of ``scan_en`` is timed in neither mode and passes about 50 buffers, 19.74 ns at the slow corner, so a test program that changes it less than 20 ns ahead of a shift edge shifts some chains with the old value.
     - medium
     - ``scan_en`` is built as a tree by location from its pin, at most 2.5 ns of insertion at the slow corner, and the ``shift`` mode times it with its port budget.
     - sign-off ``shift`` setup and hold into every scan enable and test enable; scan enable insertion in the clock check, run release-4
   * - R21
     - Hold repair put a 0.8 ns delay cell on channel 6's ``add_prompt``, which feeds a short clear path and the accumulate path, and setup repair stopped at its target of 0, so the worst path kept +0.047 ns with three ``sg13g2_buf_1`` repeaters.
     - low
     - Hold delay at the endpoint first, where setup slack allows, and setup repaired to 0.2 ns of slack with hold repair keeping it.
     - slack of both paths and the worst slack in run release-4 against run release-1
   * - R22
     - With both corners in one session the flow gave ``clk_ctrl_out`` the slow corner's latency up to the divider at the fast corner too (2.589 ns against 1.282 ns), so its hold repair put five delay cells, about 4 ns at the slow corner, in front of every bus output buffer, and the repair stage reported bus output hold misses that sign-off did not see.
     - low
     - The flow's constraints leave the bus output hold to sign-off, which times it one corner at a time.
     - sign-off output hold in ``func`` at the fast corner, run release-4
   * - R23
     - The tree builder, left to choose, built the clock tree from ``sg13g2_buf_16`` (2,067 of the 2,069 clock buffers on release 1.1's tree stage, with 296 dummy loads beside them), and gave every buffer of a gated branch the branch root's size. A leaf that clocks four registers then toggles 17 fF of its own input and a share of the net above it, and the clock network drew 48% of the block's power.
     - medium
     - The tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` without dummy loads, and every leaf buffer with less than 45 fF of load is an ``sg13g2_buf_4``, ahead of the trims that restore insertion delay and skew.
     - sign-off power, clock, slack and electrical checks and the project's clock check, run release-5
   * - R24
     - The change request counts a saturating write-back in one cycle and sets ``SATURATED`` in another, and the two sentences read the cycle differently. A read of ``IRQ_STATUS`` performed in T + U returned 0 by the RTL and 1 by the model, and no test came near the boundary, since every access stays 40 cycles from ticks and loads.
     - medium
     - A read performed in cycle X returns the register as written at edge X - 1 or earlier. ``SATURATION_COUNT`` is written at edge P + 2 (P is the write-back's write cycle), ``UPDATE_DONE`` and ``SATURATED`` at edge T + U.
     - bench runs ``engine_access`` (count reads timed against isolated write-backs in both ``clk_ctrl`` phases, ``IRQ_STATUS`` reads beside T + U) and ``collisions``; model tests
   * - R25
     - A code or carrier rate word takes R[31:0] of a 48-bit result, so a rate word out of its range is cut without any sign, which is the silent corruption the change request is about.
     - high
     - A write-back to a code rate word saturates when R lies outside 0 to 2^32 - 1, one to a carrier rate word when R lies outside -2^31 to 2^31 - 1. The word delivered is unchanged.
     - bench run ``discriminator`` (a negative code word, a carrier word above 2^31 - 1, then the words restored); model tests
   * - R26
     - The program runs the channel loops for every channel up to ``NUM_CHANNELS``. A disabled channel with zeroed words saturates its range offset in every update, so ``SATURATED`` would be set at every update and the count would fill in about 65 s.
     - medium
     - Not changed in version 2, since it would need a change of the program ROM. The interface states the behaviour and the software remedy (consistent words for a disabled channel). Version 3 (``vdll12`` with ``eco/enabled``) changes it without touching the ROM, and a saturating write-back counts only when its channel was enabled at the update's tick or when it belongs to no channel. Each channel keeps its enable from the last tick that dumped, because an overrun tick inside an update also takes a new configuration, and the ``NEXT`` that ends a loop steps the channel index past the last channel, so that the measurement update and propagation belong to no channel.
     - version 2, bench run ``engine_access`` (a disabled channel's write-backs count). Version 3, bench run ``engine_access`` (far words in a disabled channel beside an enabled one, enables changed between updates and by a write while an update runs, ``ENABLE`` with ``PRN`` 0, 33 and 32, an overrun tick that takes new enables inside an update, write-backs of no channel with every channel disabled), the long run ``saturation_hold`` (the hold at 0xFFFF with one channel disabled), model tests, and the hand mutants of ``tests/enabled_mutants.sh``
   * - R27
     - The change request does not say when a core reset near T + U counts as interrupting the update, and a reset that falls just after T + U can hold ``irq`` high for one ``clk_ctrl`` period while ``IRQ_STATUS`` already reads 0.
     - low
     - The interface gives the rule by the cycle F in which ``rst_n`` is first sampled low: F up to T + U - 1 interrupts the update, later resets clear both bits just after edge F + 1.
     - bench run ``load_reset`` (``irq`` checked in every cycle for core resets from T + U - 5 to T + U + 2, on both ``clk_ctrl`` phases)
   * - R28
     - The round and saturate stage has no reset and sits behind clock gates that stay off in reset, so a limit flag kept beside its result would hold its value through ``rst_n`` and count again after it.
     - medium
     - The saturation event is a one-cycle pulse formed from the format stage's valid bit, which ``rst_n`` clears, and every register on its way to the register file has a reset.
     - bench run ``core_reset`` (core resets from P - 3 to P + 2 of a saturating write-back, then 1,000 cycles with no count); hand mutant ``relay_reset_lost``
   * - R29
     - Ticks closer together than the update length clear the channels' ``VALID`` bits while the update still runs, and the engine reads them live, so residual write-backs after such a tick write 0 and do not count, where the model keeps the update's own ``VALID`` bits.
     - low
     - Not changed, since it would change results of release 1.2 outside the tick rule. The interface states it.
     - none; listed as a known difference
   * - R30
     - The draft left the addresses above 0x0020 in the register page undefined, and a decode widened by one address bit would answer 0x0024 to 0x003C.
     - low
     - Every access to 0x0024 to 0x00FC gets SLVERR, and the decode of ``SATURATION_COUNT`` compares the whole word address.
     - bench run ``registers`` (reads and writes of 0x0024, 0x0028, 0x003C, 0x0040, 0x0080 and 0x00FC)
   * - R31
     - The interrupt paragraph says that ``irq`` falls after the clearing write, which is no longer true with three bits, and does not cover an enable written while a bit is set.
     - low
     - ``irq`` rises after the edge at which a bit becomes set and enabled by an event or an enable write, and falls after the write that leaves none set and enabled.
     - bench run ``registers`` (``SATURATED`` alone, an enable written after the event, ``UPDATE_DONE`` cleared alone)
   * - R32
     - A driver that tests for version 1 rejects the block, and a version 1 driver that writes all ones to ``IRQ_ENABLE`` enables a bit that it never clears.
     - low
     - Version 2 keeps every field and timing of version 1. The interface asks software to accept version 1 or higher and to write 0 to unnamed bits.
     - bench run ``registers`` and the preamble's ``ID`` read
   * - R33
     - A user reading the count as every limit in the filter would miss the operand windows and the divider's limit, which are not write-backs.
     - low
     - Only write-backs count, and the interface says so beside the definition.
     - bench run ``configuration`` (a replica 1,000 m off, limited by window 2, adds no count)
   * - R34
     - The derivative's insertion budget closed by 0.06 ns, less than one chained delay buffer (0.09 to 0.15 ns), and rested on release 1.2's latest sink. On trial d3 the trim stopped with 957 sinks above its target and the clock check read 2.969 ns on the placement estimate. The latest sinks' chain buffers all had input nets shared with other branches, which the trim never removes, so 1,863 of the 2,000 latest sinks had no removable buffer at any round count. The plan named no step for a budget that does not close.
     - high
     - The budget is given with the derivative's own latest path after extraction (2.533 ns on trial d3 before the post-route repair, 2.509 ns after it). Removing chained buffers with shared input nets (trial d4) made the latest sinks later and stays off. A target missed after three attempts stands in ``signoff/pending`` with its figure.
     - trials d1 to d4 in the derivative's run record; the clock check at both corners on the derivative's final layout
   * - R35
     - The trunk repeater was removed on figures of the base's 1,330 um trunk, while on the derivative's placement estimate the trunk without it was slower (2.969 against 2.873 ns at the latest sink).
     - medium
     - Both trunk forms were routed and compared on sign-off's extraction: 2.686 ns with the repeater and 2.533 ns without it at the slow corner, so the repeater is removed.
     - trials d2 and d3 in the derivative's run record
   * - R36
     - The tick load was described as a 12-load net across the channel rows with its farthest channel 1,000 um away. On trial d3 the 12 ``local_load`` registers lie within 322 um of ``centre_load`` and the long nets are those from each to its word gate (up to 415 um).
     - low
     - The load is described as placed, with its slack at the tree step.
     - sign-off timing of the derivative at both corners
   * - R37
     - The plan named a power bound of 34.3 mW that no configuration held, and its clocks-and-resets figure (6.66 mW) did not follow its own rule (5.00 x 8,936 / 6,668 = 6.70 mW).
     - low
     - ``signoff/vdll12.toml`` holds the power at most 34.3 mW, and the budget reads 6.70 and 32.70 mW.
     - sign-off's goals check on the derivative
   * - R38
     - The derivative's die-area window stood only in its flow settings, while its locked limits hold the aspect alone.
     - low
     - The specification gives the derived outline and window. Until the window joins the locked limits, the floorplan check holds it.
     - the floorplan check of the derivative in CI
   * - R39
     - The plan did not say how the derivative's accumulator loop slack (exit criterion 2) is measured or where it is recorded.
     - low
     - ``scripts/report_margin.tcl`` on the derivative's final layout, each corner in a session of its own, recorded in the README.
     - ``scripts/report_margin.tcl`` on the derivative's release run
   * - R40
     - The unit table summed to 45,310 against its total of 45,322 (the top level's 12 cells were left out), the plan's first count at 12 channels was cited as 47,465 against 47,460 in Size, the bench's longest update is 4,474 cycles and not 4,473, and channel 11 also moved into the north-west.
     - low
     - The figures are corrected.
     - none (text)
   * - R41
     - The spare gates and tie cells are on no supply net. ``flow/spares.tcl`` marks them dont_touch as it creates them, and the ``global_connect`` at the end of ``flow/scan_stitch.tcl`` skips dont_touch cells. On the derivative's database after global routing (trial s1's flow, ``5_1_grt.odb``) 2,346 of the 2,448 spare cells, every gate and every tie, have VDD and VSS on no net, and only the 102 flip-flops are connected. Sign-off's layout check requires every supply pin on a net of its kind.
     - high
     - ``flow/spares.tcl`` runs ``global_connect`` before it marks the gates and tie cells, and stops the flow when a spare has a supply pin on no net. Trial s1 was stopped, and trial s2 has all 5,304 supply pins of its spares on their nets.
     - the placement of the derivative in CI; sign-off's grid and LVS checks on the derivative
   * - R42
     - The reconnection stops at the first tie net that it drops. ``edits.tcl`` destroys each emptied tie net while its tie cell is still dont_touch, and OpenROAD refuses with ODB-0370 (``Attempt to disconnect term L_LO of dont_touch instance spare_bank_0_a21oi_1_1_tie``) when the R26 edits are sourced on trial s1's placement. The ties keep dont_touch through routing, so ``eco/metal_edit.tcl`` fails in the same way on a finished database.
     - high
     - ``eco/spare_map.py`` writes each dropped tie net as lifting the tie's dont_touch, removing the net and marking the tie again.
     - ``eco/tests/test_spare_map.py``; the reconnection step of ``eco/metal.sh``
   * - R43
     - A new register behind a clock gate that the layout already has is mapped onto an ungated spare flip-flop without the gate's enable. The cone copy gives it the source ``GATE:`` with no enable to add, because the functional ECO joins it to a leaf of that gate. ``eco/spare_map.py`` takes the root clock instead and connects D straight to the data. A two-register test netlist with a second register under an existing gate (enable ``en``) mapped with exit 0 to ``eco_connect spare D d2``, so the register loads in every cycle. This is the case of a new bit added to a gated register group in a channel or in the engine.
     - high
     - For a new register under a clock gate of the layout, the mapping adds a spare ``mux2`` held by the enable of that gate and of every gate above it.
     - ``eco/tests/test_spare_map.py``
   * - R44
     - ``eco/spare_map.py`` has no reach limit, so a change that needs a far register or gate does not fail. It takes the nearest free spare at any distance, and a test layout whose only spare flip-flop lay 2,957 um away mapped with exit 0. The R26 map on trial s1 already puts 4 flip-flops (up to 235.5 um) and 9 gates (up to 283.9 um) more than 200 um from where their neighbours ask for them, and 67 of its 186 rerouted nets span more than 200 um (up to 631 um). The plan's 200 um rule is checked only once, on cluster centres at build time. A new register whose output reaches no copied cone stops the script with a Python ``KeyError``.
     - medium
     - The mapping fails, naming the cell, the distance and the functional ECO as the way to make the change, when a spare lies more than 400 um (twice the plan's reach) from where its neighbours want it. A new register is first given a spare flip-flop of its own unit's clusters, which lie within 200 um of the unit's registers. A new register that feeds nothing copied gets its own message.
     - ``eco/tests/test_spare_map.py``
   * - R45
     - The mapping ignores timing and wire length. In the R26 map the write-back's channel lookup and the gate on ``saturation`` became a chain of five ``_1`` gates between the engine clusters and the channel clusters, and each new flip-flop and its enable multiplexer were given spares independently (channel 6's ``update_enabled`` at (826, 682) um, its multiplexer at (1,278, 573) um). On trial s1's database after global routing with the edits applied (propagated clocks, placement estimate, slow corner), the setup slack into ``u_engine.saturation`` fell from 3.899 to 0.861 ns and into ``u_regfile.response_data[8]`` from 1.578 to 0.924 ns, with input slews up to 1.55 ns. Extraction and sign-off's 5% OCV come on top, and the metal-only stage can add no repair cell.
     - medium
     - A new register takes a spare flip-flop of its own unit, and the gates are given spares in four rounds, each round placing a gate at the mean of its neighbours' spares. ``eco/metal.sh`` times the change's endpoints on the reconnected database before routing (setup at least 0.2 ns at the slow corner, hold at least 0 at the fast one) and fails otherwise. Sign-off times the routed layout at every corner.
     - the timing step of ``eco/metal.sh``; sign-off timing of ``signoff/vdll12_enabled.toml`` at every corner
   * - R46
     - The slave cluster's two spare flip-flops can never be used. ``eco/spare_map.py`` accepts only ``clk_core`` with the core reset and skips every spare of the slave cluster. A new register on ``clk_ctrl`` with the bus reset is refused with ``clocked from clk_core with reset bus_reset_n, which no spare flip-flop has``, which also names the wrong clock.
     - medium
     - A register whose clock comes from the divider's gate and whose reset is the bus reset maps onto the slave cluster's flip-flops, and the message names the clock and reset that no spare has.
     - ``eco/tests/test_spare_map.py``
   * - R47
     - The spare mix holds no antenna diode and no hold delay cell, while the metal-only stage fails on any antenna violation and cannot add a cell. Release 1.3's ECO routing left 4 gate pins over the antenna ratio among 525 rerouted nets and needed 13 diodes for 1,189 nets (run release-6b), and R26 reroutes 186 nets into ``_1`` gate inputs, 67 of them longer than 200 um. A change that drives an SRAM input from a register needs up to 0.41 ns of hold delay at the fast corner, which a ``buf_4`` does not give.
     - medium
     - Each cluster also holds one ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_antennanp``, each with its own tie cell.
     - sign-off's antenna check and fast-corner hold on ``signoff/vdll12_enabled.toml``
   * - R48
     - The reach rule covers only the listed units. The SRAM wrappers' 239 registers are outside it, and on trial s1 84 of them lie more than 200 um from every cluster, up to 311 um (``u_gain0_ram.read_data[30]``), among them 55 of ``u_filt_ram``'s 64 read registers. The top level (12 registers, within 164 um) and the clock divider are also outside the rule. Every spare flip-flop has the core or bus reset, so a new register without a reset cannot map, and the plan does not say so.
     - low
     - The specification names the SRAM wrappers and the top level as outside the rule, with the functional ECO for a change there, and says that a register added by a metal-only change has a reset. ``flow/spares.tcl`` logs their reach (318 um and 135 um on trial s2).
     - none (text); the spare script's log
   * - R49
     - 46 of the 186 nets in the R26 reroute list keep exactly the pins they had, among them the 16 loop-index D nets, the inputs of the old cones' gates that stay in place, and nets taken from the layout. Their wires are destroyed and routed again for no change, which adds routing and antenna risk and raises ``nets_rerouted``.
     - low
     - ``eco/spare_map.py`` lists a net only when the pins it gains differ from those it loses.
     - ``eco/tests/test_spare_map.py``
   * - R50
     - Sign-off counts a cell on no net as removed. Destroying the tie net of each used spare left its tie cell on no net, so a metal-only change with no cell taken out read 92 removed cells (trial mr4).
     - high
     - A used spare's tie net keeps its tie cell as its only pin and loses its wire (specification, Metal-only change).
     - trial mr5, ``eco/tests/test_spare_map.py``
   * - R51
     - The held wires that the flow's router laid over the spares' pins block the new connections, and laying them out again one round at a time, as the router reports them, did not converge (177 violations after three rounds, trial mr2).
     - high
     - Held nets with a wire on Metal1 or Metal2 or a Via1 within 0.5 um of a joined spare pin are laid out again from the first round, unless they reach Metal5.
     - trials mr3 and mr7 (no violation in the first round's detailed routing)
   * - R52
     - Metal4 is the change's top layer, so the router cannot mend an antenna ratio by a jumper, and a new net across clusters can exceed the ratio on Metal3 (6 gates on trial mr3).
     - medium
     - A spare diode, the free one nearest to each violating gate, joins its net in the next round; the report is read for violated ratios only (trial mr4 took 11 diodes for 6 gates before).
     - trials mr5 and mr7 (antenna clean)
   * - R53
     - The spare mapping places a gate by distance alone. A spare that takes a net from a weak driver far away gets a slow edge: the register file's spare ``nor3`` hung 498 um from an ``a221oi_1`` and failed the slew limit by 0.098 ns (trial mr6), though the layout's own buffer of that net ends 73 um from it.
     - medium
     - A new gate's input takes the buffered copy of its signal whose pins lie nearest to its spare, within the fanout limit.
     - trial mr7, ``eco/tests/test_spare_map.py``
   * - R54
     - The post-route repair mended a far clock sink's pin slew with a buffer in front of the sink, one stage deeper than its leaf, which put the derivative's latest sinks at 2.768 ns against the insertion target of 2.7 ns (run release-9).
     - high
     - Far sinks move to a copy of their leaf driver at their centre; the derivative pads to 0.45 ns on the repair's estimate, which read the latest sink 0.103 ns early on trial t1.
     - trials t1 and t2 (run record, Release 1.5: spare cells and the metal-only change R26: t2 passed the clock check at 2.624 ns and 0.559 ns); open until a release run passes it
   * - R55
     - The BIST pin register and the update control's previous level were both cleared by the core reset, and a request was a rising level between them. A level held high on ``bist_start`` through a core reset, or raised during one, therefore read as a rise after the release, and the run zeroed every RAM that the reset must leave untouched.
     - high
     - The pin register follows the pin only once a new core-reset register has seen the pin low out of reset (patch set ``eco/bist_level``).
     - bench run ``test=bist`` (its reset sequence, which fails without the change)
   * - R56
     - Sign-off times recovery and removal at the clear pins, which bound a reset's release only. The assertion's path from a clear pin through the cleared register to an SRAM pin or the bus slave, sampled at the next edge, was timed by no run, since OpenSTA leaves preset and clear arcs out by default.
     - medium
     - An own check in ``make signoff`` times these paths with the arcs switched on, at the slow and fast corners on every delivered layout, and fails on a negative slack.
     - ``scripts/check_reset_paths.tcl`` in ``scripts/signoff.sh``
