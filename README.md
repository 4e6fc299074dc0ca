# Icefield-VDLL

Icefield-VDLL is the vector delay lock loop of a GEO spacecraft GPS receiver. It correlates the front end's 2-bit I and Q samples in 8 tracking channels, forms code and frequency errors at each receiver tick, runs an eight-state navigation filter with two-body and J2 propagation on one 32 x 32 multiplier and 72-bit accumulator, and steers every channel's code and carrier NCOs from the predicted ranges and range rates. It is one flat block, `vdll_top`, on IHP SG13G2 with five single-port SRAMs, closed at 137.5 MHz at the slow corner.

<img src="runs/final_layout.png" width="420" alt="routed layout">

Release 1.2 is signed off. Run release-5, `make signoff` from a clean checkout of commit 75b8a16 with an empty `build/`, ended SIGNOFF PASS (29 checks passed, none open) at the slow, typical and fast corners in both modes, every own script passed, and `signoff run signoff/vdll.toml --release` then passed the release bars on the same layout. Release 1.2 draws 22.9 mW on the sustained workload, 24.9% below release 1.1. Release 1.3 adds the saturation status as a functional ECO on release 1.2's layout: run release-7, `make signoff` from a clean checkout of commit d782cfa, ended SIGNOFF PASS on both layouts with every own script passing (see Release 1.3). Release 1.4 adds the 12-channel derivative `vdll12` in an outline of its own, signed off beside both by run release-8 (see 12-channel derivative vdll12). The delivered `vdll_top` is now release 1.3's layout with the BIST level change, a functional ECO that stops a level held on `bist_start` through a reset from starting a memory BIST run, and the reset assertion into the SRAM pins and the bus slave is timed by a check of the project's own (see BIST level change and reset assertion timing).

## Targets and results

Every figure below comes from run release-5 (release 1.2) unless the row names another run.

| target | limit | measured |
|---|---|---|
| core clock, slow corner | 7.27 ns, slack at least 0 | +0.230 ns slow, +2.271 ns typical, +2.727 ns fast, extracted, 5% OCV; TNS 0 |
| hold, every corner | slack at least 0 | +0.243 ns slow, +0.158 ns typical, +0.097 ns fast |
| accumulator loop, no multicycle path or retiming | slack at least 0 | +2.255 ns at the slow corner, worst into any bit (`accumulator[64]`), +2.696 ns from bit 0 to bit 63, on the sign-off slow extraction with the SDC derates, in an OpenROAD session of its own (`scripts/report_margin.tcl`) |
| clock insertion delay, slow corner | at most 2.7 ns | 2.638 ns, extracted (own check); fast corner 1.123 ns |
| clock skew, slow corner, SRAM clock pins included | at most 0.6 ns | 0.542 ns, extracted (own check); fast corner 0.237 ns |
| clock-pin slew, typical corner | at most 150 ps (sign-off) | 104 ps |
| update, tick to load | at most 6,000 cycles | 3,089 cycles (bench workload, 8 channels) |
| logic cells | about 31,000 (plan) | 35,684 at 8 channels (first synthesis, 162a693) |
| SRAM area | 334,826 um2 | 334,827 um2 |
| outline | 1,989,000 to 2,029,000 um2, core 1.39 to 1.41 | 1,671.36 x 1,202.04 um, 2,009,042 um2, core 1.400:1 |
| bus outputs at the chip's load | 0.55 pF (specification), within the kit's slew and capacitance limits | `sg13g2_buf_8` beside each pin; `s_axi_rdata[0]` slew 0.453 ns at the slow corner into 0.554 pF (limit 2.507 ns); no slew or capacitance miss at any pin |
| `scan_en` insertion delay, slow corner | at most 2.5 ns (specification) | 2.014 ns, extracted (own check); fast corner 0.849 ns; `shift` setup +16.54 ns and hold +0.966 ns (slow), +0.382 ns (fast) from `scan_en` |
| signals on Metal1 to Metal5, nothing on TopMetal2 | | 0 shapes on TopMetal2 (own check), top routing layer Metal5 |
| power grid | Metal5 and TopMetal1 | Metal5 stripe pairs over the rails every 75.6 um, TopMetal1 supply pins, Metal5 over each SRAM |
| static IR drop | 3% per rail | 0.854 mV (0.071%) worst, with the assumed TopMetal2 feed points |
| DRC and LVS | clean, no waiver | DRC clean, LVS clean |
| scan | 8 chains, shift at 25 MHz | 831 to 834 flip-flops a chain, shift simulation passes on all 8 chains of the final netlist |
| coverage | 90% of lines and branches | 99.26% and 98.61% |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 |
| power, sustained workload, typical corner | at most 24.4 mW (release 1.2, 20% below release 1.1) | 22.878 mW: clock network 7.238, flip-flops 7.823, combinational 4.774, SRAMs 3.042 mW (release 1.1, run release-4: 30.472 mW, clock network 14.751 mW) |

Runs are listed in `runs/runs.csv`, with a record of each in `runs/`. Release 1.2 is described in `runs/release_1_2.rst`, release 1.1 in `runs/release_1_1.rst`, the closure runs and release 1.0 in `runs/closure.rst`, the first full pass in `runs/first_full_pass.rst`.

<img src="runs/place_units.png" width="420" alt="placement coloured by unit">

Placement of run release-5 coloured by unit (`make images`); the flow changes of release 1.2 start at the clock tree, so the placement is release-4's. The filter engine fills the south-west, channels 2, 5 and 7 stand in the north-west around `u_corr_ram`, since the regions are guides and not fences, and the other channels fill the east half, with the NCO mapper's rate bus and load registers (black) running through them. Grey cells are buffers and ties, whose names carry no unit. The five SRAMs are outlined, with their pin edges marked.

## Closed and open

Closed: release 1.3's functional ECO and its sign-off (run release-7); the specification and review table (`doc/`), the bit-exact reference model and its tests, the RTL at full size, the testbench against the model (12 runs), coverage and mutants, constraints for `func` and `shift`, synthesis, the frozen outline, floorplan, power grid with core Metal5 stripes, scan stitching, the clock tree with its trunk and clock nets on Metal4 and Metal5, decaps (1.49 nF), routing, antenna repair, the post-route repair stage, GDS, the hand-off views, and every sign-off check of release 1.2.

Closed, release 1.4: the 12-channel derivative `vdll12`, its plan with the derived outline and its review (R34 to R40), its flow settings in `flow/vdll12`, its sign-off and views (run release-8).

Closed, BIST level change and reset assertion timing: the change on both delivered blocks, its bench test, the own check of the reset assertion paths in `make signoff`, the ECO layout of `vdll_top` and a new run of the derivative, each signed off at every target but the record (runs b1 and d1).

Open, BIST level change and reset assertion timing: no `make signoff SIGNOFF_ARGS=--record` of a commit with the change has been made from a clean checkout, so `runs/signoff.csv` has no row for `vdll_bist_level` and the derivative's row is release-8's, and the record check fails on both layouts. Release 1.3's layout keeps its reset assertion miss (-0.221 ns into `irq`), reported and not judged, since it is now only the ECO's start. The derivative's repair sets false, in its own session, every reset assertion path into a register that is in reset itself; those paths are not timed by the own check either. The bus slave's `irq` input and the SRAM pins are the check's endpoints, and no endpoint inside the core domain without a reset is checked.

Open, release 1.5: the release itself. The derivative with spares misses the clock insertion (2.768 ns) and skew (0.636 ns) targets at the slow corner on run release-9's layout, from the repair's far-sink buffers; trial t2 of the fix passed the clock check (2.624 ns, 0.559 ns) and sign-off's timing checks, and was not signed off in full. Run d1, the derivative with the BIST level change and 56 clusters, passed it at 2.546 ns and 0.492 ns and every sign-off check but the record. The metal-only stage on d1's layout (trial mr8: 58 spare gates, 8 diodes, 316 nets with new wiring) fails sign-off: the spare map moved an old load, the repair's buffer `place14324`, behind the spare buffer `spare_channel2_0_buf_4_0`, whose input it took from `net14321`, the output of the buffer chain that `place14324` heads. The loop fails the structure, equivalence, constraint, gate-simulation and RTL checks. `eco/spare_map.py` must not feed a spare buffer from a copy downstream of a load that it moves; that fix and the stage's rerun are still to do, and until then the change stays outside `make ci` and `make signoff`. The metal-only ECO passed every sign-off check but the record on trial mr7. A release run from a clean clone beside the locked files, then `signoff run signoff/vdll12_enabled.toml --release` and `make views` for the ECO layout (with how its LEF and Liberty differ from the base's) are still to do, and so is the ECO configuration's row in `runs/signoff.csv`.

Open, release 1.4: `signoff/pending` is empty. The derivative's die-area window (2,383,000 to 2,432,000 um2) is held by the floorplan check, since the locked limits hold its aspect alone. The better test for a mutant survivor (`eco/vdll12/03_overflow.patch`, which makes the `configuration` run reach a held code-phase carry in every channel and catches mutant 22, `&code_high` stuck at 0 in channel 3's `code_overflow`) came after the release commit: on the later commit the derivative's lock, design, bench, coverage and mutants checks and the gate simulations of trial d3's netlists (its layout is release-8's) pass with it, with `load_pipeline` the only survivor, but run release-8 signed off the twelve runs without it.

Open, release 1.3: nothing; `signoff/pending` is empty. The release bars of the ECO configuration passed (`signoff run --release`).

Open, release 1.2: nothing. Release 1.2 meets its power target with the clock tree's buffers alone, and its RTL is release 1.1's. Items that were listed after release 1.0 (port drivers, `scan_en` timing, the Liberty models for hold, the margin on the worst paths and the placement pictures) are closed in release 1.1, and the change of 6e2806e (skew padding inside the incremental global-route round) ran through the whole `make signoff` of run release-4.

Mutant survivors, which no legal test can reach at 8 channels (at 12 channels, the lost reset on `load_pipeline` alone survives with `eco/vdll12/03_overflow.patch`):

- A lost reset on the load pipeline (`load_pipeline`). The core reset that should clear it also clears every channel's pending and active rate words, the pipeline shifts in the engine's load, which is 0 in reset, and no rate word can be written before an update has started from a new tick. A stale load can therefore only copy 0 onto 0. The bench run `load_reset` asserts the reset at every cycle around a load and passes with and without the mutant.
- The channel 7 carrier word's clock-gate select stuck at 1. The program writes the code and carrier words in one loop over channels 0 to 7, and nothing else writes a carrier word, so channel 7's own write is always the last before every load and overwrites what the mutant captured. The mutant is caught at 9 to 12 channels.

Weaknesses seen and left:

- Release 1.4: the derivative's hold slack at the fast corner is +0.026 ns, the smallest of the three layouts (release 1.2: +0.097 ns).
- Release 1.4: the latency trim leaves 0.57 ns of chained delay buffers on the derivative's latest clock path, since removing them would take other sinks below the skew window; the insertion delay keeps 0.191 ns to its target. Removing chained buffers with shared input nets (trial d4) made the latest sinks later.
- Release 1.4: the placement estimate reads the derivative's tree 0.44 ns later than the extraction (release 1.2: 0.31 ns), since it times the 1,500 um trunk without its double width, so the tree step's figures are pessimistic.
- Release 1.4: the channels of the derivative place by their connections and not by their guides, and parts of channels 3, 5, 7 and 11 stand in the north-west around `u_corr_ram` (`runs/vdll12_place_units.png`). The 25 south pins sit at the west end of their window.
- Release 1.3's vector generator writes one gain word twice in the collisions run from its seventeenth tick, with a free response. Its 8-channel vectors pass because the first write is refused by the handshake timing drawn; release 1.3 is unchanged, and the derivative's sources carry the correction (`eco/vdll12/02_collisions.patch`).
- Release 1.3: the write-backs of disabled channels count, so a disabled channel with out-of-range words sets `SATURATED` at every update (review R26, the remedy needs a program change); a tick inside an update clears `VALID` for the update's remaining residual write-backs, unlike the model (R29, as in release 1.2). Both are stated in the interface.
- Release 1.3: the count's hold at 0xFFFF is checked on the RTL only, by the long run of the hand-mutant script, not in the twelve bench runs and so not in the gate-level simulations. Two hand mutants (the 32-bit limit of `u_corr_ram` write-backs and a cleared write-back flagged) are unreachable with the program ROM, which a model test proves.
- Release 1.3: `scan_en` reaches its last load 2.382 ns after the pin at the slow corner, 0.118 ns inside its target, and chain 3 is 19 flip-flops longer than the others. The new registers' reset and scan enables hang on buffers that each take one load of a full tree net, placed where the first new register needed one.
- Release 1.3: the Liberty values of the ECO layout moved by up to 0.086 ns against release 1.2's, in the clock-to-output of `bist_fail[2]` at the slow corner; the cause was not traced. (The views of release-6's layout, from the first cone copy, had moved `scan_out[0]` by 0.363 ns.)
- Release 1.3: the cone copy takes a net from the layout by function only where simulation finds a candidate and SAT proves it, so a net of the same function that simulation misses is copied again (no such net is known). The ECO's worst setup path is the new counter's carry (+0.145 ns at the slow corner), 0.085 ns less than release 1.2's worst.
- Release 1.3: the frozen exceptions name the 90 swept gates as well as the 24 new clock sinks, since sign-off counts a swept gate as a removed cell of the start; it does not count removed fill or decaps.
- Release 1.3: ``eco/compare_routes.py`` on run release-7's start and final DEF files finds 399 nets rerouted with unchanged pins. 168 of them are wide-wire nets whose only change is the TAPER mark on vias at their pins, which detailed routing drops. The stage's log gives 46 wide-wire nets left open by the first routing round and laid out again in the second. Neither was changed, since the goal on rerouted nets is met.

- The floorplan regions are placement guides, not fences (GPL-0301 with fences).
- The flow's own grid analysis, which orders the decap placement, reads the layer resistances from the platform's RC setup (Metal1 1.367 ohm/sq instead of the kit's 0.135), so the decaps fill the free sites in a slightly wrong order. The sign-off IR drop is not affected.
- Port registers for `fe_tick` and `bist_done` stand 730 um and 575 um from their pins. Their budgets are met.
- The flow loads the slow and fast corners in one session, where OpenSTA gives `clk_ctrl_out` the slow corner's latency up to the divider at the fast corner too (2.589 ns against 1.282 ns with the fast corner alone, at the tree step of run release-2). The flow's constraints therefore leave the bus output hold to sign-off, and no repair step sees it. It is met at sign-off with +0.254 ns at the fast corner (`s_axi_rdata[1]`, run release-5, read in a session of its own on sign-off's fast extraction).
- The Liberty models carry no OCV derate, and the early model shifts only the clock-to-output delay tables, not the output slew tables, which is exact only while each output has one path per transition (as today). The `clk_ctrl_out` early figures agree with the layout to 0.9 ps (run release-5), just inside the 1 ps limit of the read-back.
- No Liberty model of the `shift` mode is delivered.
- The smaller clock buffers leave the insertion delay 0.062 ns under its 2.7 ns target and the skew 0.058 ns under its 0.6 ns target at the slow corner (release 1.1: 0.214 ns and 0.243 ns). A change that deepens the tree must be checked against both.
- The largest power groups left, the tree above the clock gates (4.52 mW, in every cycle) and the flip-flops (7.82 mW, of which the 411 registers without a gate 2.48 mW), need RTL changes to shrink: a gate above each channel's sample-rate registers, enables on the free pipeline registers, or a gate above the engine's gates for its idle time (specification, Power). Release 1.2 makes none of them.
- The flight figure (16.8 mW) is an estimate that scales the engine's and the SRAMs' gated power by the tick spacing; flight's activity is not simulated. Sign-off's and the flow's activity come from simulations without cell delays, so glitch power is left out of both.
- The message of 75b8a16 counts release 1.1's tree as 2,088 `sg13g2_buf_16` and 93 dummy loads; the trace of the whole network counts 2,067 `sg13g2_buf_16` buffers and 296 dummy loads (`runs/release_1_2.rst`).
- Release-1's layout was not rebuilt, so the place of its 0.675 mV worst drop was not read; release 1.1's and 1.2's lie on a row of abutting clock delay-chain buffers (integration notes, Power).
- The kit's fast SRAM model is characterized at -55 C, the standard cells' at -40 C.

## Use

Tools needed: the `signoff` command, which is the project's sign-off and is not part of this repository, and on PATH yosys (with read_slang), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Verilator, Icarus Verilog 13, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests and the test of the ECO cone copy's match proof (`eco/tests`), the four-state reset check, `signoff run signoff/vdll.toml --only lock,design,bench,coverage,mutants`, then for release 1.3 the patched copy's model tests, its four-state reset check, its hand mutants (with the long run to the count's hold at 0xFFFF) and `signoff run signoff/vdll_saturation.toml --only lock,design,bench`, and for the delivered `vdll_top` `signoff run signoff/vdll_bist_level.toml --only lock,design,bench` (`make eco-test`), the flow through detailed placement with the scan chains stitched (it stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check (outline, utilization, keep-outs, pin sides, macro orientation, region densities, routing layers and the scan chains), and `signoff run --early` on the placed database. For the 12-channel derivative it then runs `signoff run signoff/vdll12.toml --only lock,design,bench` on the patched copy (`make vdll12-function`), its flow through detailed placement with the floorplan check (`make vdll12-check`), and `signoff run --early` on its placed database (`make vdll12-early`).

`make signoff` builds release 1.2's layout from a clean checkout, synthesis to GDS and then the post-route repair (`make eco`, which repairs slew, setup and hold on sign-off's own extraction and pads the earliest clock sinks), runs the floorplan check and `signoff run signoff/vdll.toml` on the repaired layout with the project's own checks, and beside that sign-off runs release 1.3's ECO stage (`make eco-saturation`) on the repaired database. It then runs `signoff run signoff/vdll_saturation.toml` and the own checks on the ECO layout, and beside them the BIST level change's ECO stage on release 1.3's layout (`make eco-bist-level`), then `signoff run signoff/vdll_bist_level.toml` and the own checks on that layout, the delivered `vdll_top`. Release 1.3's layout is now only that ECO's start, so its reset assertion check is reported and not judged. Beside the base's flow, on 6 threads of its own, it builds the 12-channel derivative's layout from its patched sources to GDS with its post-route repair and floorplan check, and then runs `signoff run signoff/vdll12.toml` on the derivative's layout with the own checks. It fails if any check of the four configurations fails, the record among them. The change R26 of release 1.5 (`make enabled-function`, `make enabled-test`, `make eco-enabled`, `eco/metal.sh`, `signoff/vdll12_enabled.toml`) stays in the tree outside `make ci` and `make signoff`: it ran on the derivative before the BIST level change at commit ade5548 (trial mr7), and on the rebuilt derivative its spare map makes a loop (trial mr8). The own checks cover what the sign-off command does not measure: the scan shift simulation through all 8 chains on the final netlist (`scripts/scan_shift.sh`, Icarus), the four-state reset simulation (`scripts/xcheck_reset.sh`), clock insertion delay and skew and the `scan_en` insertion delay on the extracted layout at each corner (`scripts/check_clock.tcl`), the reset assertion paths with preset and clear arcs at each corner (`scripts/check_reset_paths.tcl`), utilization and region densities (`scripts/check_layout.tcl`), nothing on TopMetal2 and the TM2.bR spacing (`scripts/check_tm2.py`), and the IR-drop feed points against the layout (`scripts/power_sources.tcl`, which writes `signoff/vdll.power.toml` and `signoff/vdll12.power.toml`). The SDC sets no clock-path slew limit, so no own clock-slew check is run. `make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`. `FLOW_VARIANT` selects the build folder (default `base`).

`make views` builds the hand-off views of the delivered `vdll_top`, the BIST level ECO (`VIEWS_VARIANT=saturation` for release 1.3's, `base_eco` for release 1.2's), into `build/views`, and those of the 12-channel derivative into `build/views_vdll12` (GDS, LEF abstract, netlists, SPEF at the slow and fast corners, an early and a late Liberty model at each of them, a standalone SDC for each mode), reads each back and compares it with the block's own figures. The integration notes (`doc/integration.rst`) describe them.

`make power-estimate` (with `POWER_STAGE` 4_cts, 5_1_grt or 6_final) runs the sustained workload on the netlist of a database from the clock tree on and writes the flow's power estimate at the typical corner, the clock network's trace and the breakdown by unit and group into `build/power/` (`scripts/power_estimate.sh`, `scripts/clock_structure.tcl`, `scripts/power_breakdown.py`). It is the flow's estimate for judging a change before routing, not the sign-off figure.

`make vdll12-TARGET` makes the derivative's patched sources (`eco/apply.sh derivative`: the sets `saturation`, `vdll12` and `bist_level`) and then TARGET in the flow variant `vdll12` with the settings of `flow/vdll12/` (for example `vdll12-place`, `vdll12-finish`, `vdll12-eco`, `vdll12-images`). Other targets: `make synth`, `floorplan`, `place`, `report-place`, `images` (placement pictures, one coloured by unit), `cts`, `report-cts`, `route`, `finish`, `images-final` and `eco`. `scripts/report_margin.tcl` prints the figures of the release record (driver, slew and hold of `s_axi_rdata[0]`, the two former worst paths, `scan_en` in `shift`) from an extracted layout, one corner a session. Test vectors are regenerated with `python3 tests/cases/gen_vectors.py` and the program ROM with `python3 -m model.assembler`. `build/` may be a link to a folder outside the checkout.

## BIST level change and reset assertion timing

A level held high on `bist_start` through a core reset, or raised during one, read as a rising level after the release and started a memory BIST run, which zeroed every RAM that the reset must leave untouched (review R55). From this change the pin register follows the pin only once a new core-reset register has sampled the pin low out of reset, so a request is a rise seen while the core domain runs (interface, Memory BIST). The patch set `eco/bist_level` holds the RTL change, the bench sequence in the `bist` run (which fails without the change with `STATUS` reading 0x0000_0408 after the release and SLVERR on the RAM windows), and `edits.tcl` for the layout. The delivered `vdll_top` is the functional ECO of the change on release 1.3's layout (flow variant `bist_level`, `signoff/vdll_bist_level.toml`), and the derivative's sources are the sets `saturation`, `vdll12` and `bist_level` (`eco/derivative`).

The assertion of each domain reset into the SRAM pins and the bus slave was timed by no run (review R56). `scripts/check_reset_paths.tcl` times it with OpenSTA's preset and clear arcs on, from the core reset synchronizer's output and from `bus_hold` through the reset trees and the cleared registers to every SRAM input pin (1,016) and every data input of the slave's registers (98), on sign-off's extraction, one corner a session, and fails on a negative slack or a group without the paths it must have. `make signoff` runs it on every layout. It failed on release 1.3's layout by 0.221 ns into the slave's `irq`, from registers whose reset hung on a buffer 560 um away, and the BIST level ECO moves those reset pins to their nearest reset leaves. On the derivative it first read -0.104 ns into `A_MEN` of `u_gain0_ram` on the placement estimate, and the derivative's post-route repair now times the assertion paths into the SRAM pins and the slave (specification, Timing repair). The run record "BIST level change and reset assertion timing" gives the runs.

Worst slack of each group, in ns (setup at the slow corner / hold at the fast corner; setup at the fast and hold at the slow corner were all larger):

| layout (run) | core reset to SRAM pins | core reset to slave | bus reset to slave |
|---|---|---|---|
| release 1.2 (b1) | +0.866 / +0.814 | +1.503 / +0.932 | +8.154 / +0.723 |
| release 1.3 (b1), start of the ECO, reported only | +0.858 / +0.818 | -0.221 / +0.930, missed | +8.134 / +0.728 |
| delivered `vdll_top`, BIST level ECO (b1) | +0.750 / +0.817 | +0.824 / +0.930 | +8.134 / +0.728 |
| `vdll12` with spares (d1) | +0.396 / +0.920 | +1.572 / +0.643 | +7.311 / +1.065 |

The bus reset reaches no SRAM pin in one cycle, since it passes registers of the core domain first. The divider's synchronizer is left out: it asserts in the same cycle as both domain synchronizers and stops `clk_ctrl`.

| target | limit | delivered `vdll_top` (run b1) | `vdll12` with spares (run d1) |
|---|---|---|---|
| setup, slow / typical / fast | slack at least 0 | +0.152 / +2.277 / +2.728 ns | +0.083 / +2.238 / +2.649 ns |
| hold, slow / typical / fast | slack at least 0 | +0.245 / +0.160 / +0.095 ns | +0.193 / +0.115 / +0.068 ns |
| clock insertion delay, slow corner | at most 2.7 ns | 2.629 ns (fast 1.120 ns) | 2.546 ns (fast 1.084 ns) |
| clock skew, slow corner | at most 0.6 ns | 0.541 ns (fast 0.238 ns) | 0.492 ns (fast 0.203 ns) |
| `scan_en` insertion delay, slow corner | at most 2.5 ns | 2.382 ns (fast 0.953 ns) | 2.069 ns (fast 0.852 ns) |
| update, tick to load | at most 6,000 cycles | 3,089 | 4,473, at most 4,474 |
| power, typical corner, workload | 24.4 mW (8 channels), 34.3 mW (12) | 23.11 mW (clock network 7.33) | 31.53 mW (clock network 10.42) |
| static IR drop | 3% per rail | 0.854 mV | 0.755 mV |
| DRC, LVS, antenna | clean, no waiver | clean | clean |
| coverage and mutants | sign-off's bars | lines 99.21%, branches 98.52%, mutants 96.7% (control 95.0%) | lines 99.27%, branches 98.63%, mutants 96.7% (control 100%) |
| frozen against release 1.3 | ports, pins, pin order, outline, placement, clock tree | passed; 9 cells added (goal at most 9), none moved, removed or resized, 63 nets rerouted (goal at most 63) | |
| record | within 2% of `runs/signoff.csv` | failed: no row for the new configuration | failed: cell area, power, excepted endpoints and setup differ from release-8's row |

Every own script passed on both layouts: scan shift through all 8 chains, four-state reset simulation, clock check and reset assertion check at both corners, densities, TopMetal2, feed points. Sign-off passed every check on both but the record, which only a `make signoff SIGNOFF_ARGS=--record` run from a clean checkout writes; that run has not been made. `make views` on the delivered `vdll_top` built and read back its views (33 of 33 comparisons passed), and so did `scripts/views.sh saturation` on release 1.3's layout of run b1. The LEF is byte for byte release 1.3's. The Liberty models keep its pins, arcs and table sizes; their values moved by 0.9 ps at the median at the slow corner and 0.3 ps at the fast corner, and by at most 0.176 ns, in the hold of `bist_start` at the slow corner (its setup by 0.130 ns), since the pin now passes a gate with the new register's output before its register. The derivative's spare clusters are 56 (2,912 cells, 31,092 um2, farthest control register 194.4 um), since the plan's 51 now are minimums (specification, Spare cells).

## 12-channel derivative vdll12

<img src="runs/vdll12_final_layout.png" width="420" alt="routed layout of vdll12">

`vdll12` is the block at 12 channels with release 1.3's function, ports, SRAMs, clocks and modes, in an outline of its own (1,830.24 x 1,315.44 um). It is built by `make vdll12-TARGET` from release 1.3's sources with the patches in `eco/vdll12`, and signed off by `signoff/vdll12.toml`. Release 1.4 adds it. Run release-8, `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` from a clean checkout of commit 930fbde with an empty `build/` (3 h 23 min, nothing committed into the checkout while it ran), ended SIGNOFF PASS on the derivative (29 checks passed, none open) with every own script passing (scan shift through all 8 chains, four-state reset simulation, clock check at both corners, densities, TopMetal2, feed points), beside SIGNOFF PASS on release 1.2's layout, rebuilt byte for byte, and on release 1.3's. The two steps of `make views` (`scripts/views.sh` on release 1.3's and on the derivative's layout, run by hand in the same checkout while the derivative's sign-off ran) built and read back both sets of views, 33 of 33 comparisons passing in each; release 1.3's LEF and Liberty values are release-7's. `signoff run signoff/vdll12.toml --release` then passed the release bars on the same layout (SIGNOFF PASS, 30 checks, the record among them). The derivative's layout equals that of trial d3 byte for byte.

| target | limit | measured (run release-8) |
|---|---|---|
| core clock, slow corner | 7.27 ns, slack at least 0 | +0.329 ns slow, +2.123 ns typical, +2.647 ns fast, extracted, 5% OCV |
| hold, every corner | slack at least 0 | +0.167 ns slow, +0.088 ns typical, +0.026 ns fast |
| accumulator loop, no multicycle path or retiming | slack at least 0 | +2.240 ns at the slow corner, worst into any bit (`accumulator[64]`), `scripts/report_margin.tcl` on sign-off's extraction |
| clock insertion delay, slow corner | at most 2.7 ns | 2.509 ns, extracted (own check); fast corner 1.063 ns |
| clock skew, slow corner, SRAM clock pins included | at most 0.6 ns | 0.521 ns, extracted (own check); fast corner 0.204 ns |
| `scan_en` insertion delay, slow corner | at most 2.5 ns | 1.806 ns, extracted (own check); fast corner 0.776 ns |
| update, tick to load | at most 6,000 cycles | 4,473 cycles in the bench's workload run at 12 channels, at most 4,474 in any run |
| outline | 1.4:1 at 54% from the first synthesis at 12 channels (specification); die 2,383,000 to 2,432,000 um2 (floorplan check) | 1,830.24 x 1,315.44 um, 2,407,571 um2, core 1.400:1, 53.6% at the floorplan |
| bus outputs at the chip's load | 0.55 pF, within the kit's limits | `sg13g2_buf_8` beside each pin; `s_axi_rdata[0]` slew 0.450 ns at the slow corner into 0.557 pF (limit 2.507 ns); no slew or capacitance miss (sign-off's electrical check) |
| signals on Metal1 to Metal5, nothing on TopMetal2 | | 0 shapes on TopMetal2 (own check), TM2.bR checked |
| static IR drop | 3% per rail | 0.441 mV (0.037%) worst, with the assumed TopMetal2 feed points |
| DRC and LVS | clean, no waiver | DRC clean, LVS clean |
| power, typical corner, 12-channel workload | at most 34.3 mW (own goal, 5% above the budget of 32.7 mW) | 28.93 mW, of which the clock network 8.42 mW |
| scan chains | 8, balanced | 1,115 to 1,119 flip-flops (8,926 in all), 44.8 us a shift at 25 MHz |
| coverage and mutants | sign-off's bars | lines 99.3%, branches 98.6%, mutants 93.3% (100% in control logic) |

<img src="runs/vdll12_place_units.png" width="420" alt="placement of vdll12 coloured by unit">

The placement picture above is coloured by unit (release-8). The accumulator loop and the `s_axi_rdata[0]` figures were read with `scripts/report_margin.tcl`, one corner a session, on the extraction of trial d3, whose layout equals release-8's byte for byte, and `runs/power_vdll12.txt` breaks the power down by unit and group. The plan, its figures and its review (R34 to R40) are in the specification's section on the derivative, the trials in `runs/vdll12.rst`, and the integration figures in the integration notes.

## Release 1.5 (in progress): spare cells in vdll12 and the metal-only change R26

<img src="runs/vdll12_enabled_spares.png" width="420" alt="spare cells of vdll12, used ones in black">

Release 1.5 builds the derivative `vdll12` again with spare cells and then makes the change R26 on that layout in the metal layers alone: from version 3 (`ID` 0x5644030C), a saturating write-back counts towards `SATURATION_COUNT` and `SATURATED` only when it belongs to no channel or to a channel enabled at the tick that started the update (interface, Counted write-backs in version 3). Release 1.5 is not signed off: no `make signoff` of a release commit has passed on all four configurations yet. The figures below come from the dev runs named in each row, on the commits that the run record "Release 1.5: spare cells and the metal-only change R26" names for each.

- Spare plan (specification, 12-channel derivative, Spare cells): 51 clusters over the channel rows (3 each), the bank's shared logic (1), the engine (8), the register file and memory BIST (3), the AXI slave (1) and the update and reset control (2), each of 3 `nand2`, 3 `nor2`, 2 each of `inv`, `a21oi`, `o21ai` and `mux2`, 1 each of `and2`, `or2`, `nand3`, `nor3`, `a22oi`, `xor2`, `xnor2`, `buf_4`, `dlygate4sd3_1` and `antennanp`, and 2 scan flip-flops with reset on their unit's root clock, each spare with its own tie cell: 2,652 cells and 28,316 um2, 2.7% of the cell area. No control register lies more than 200 um from a cluster (195.0 um at most, channel 11). The spare flip-flops are clock sinks and members of the scan chains from the first layout, so a change that uses one leaves the tree and the chains as signed off.
- The change (specification, 12-channel derivative, Metal-only change): the patch set `eco/enabled`, applied after `eco/vdll12` by `eco/apply.sh`; `eco/metal.sh` synthesizes it, maps the difference onto the spares (`eco/spare_map.py`), reconnects them (`eco/metal_edit.tcl`) and routes the changed nets on Metal2 to Metal4 with every other wire held (`eco/metal_route.tcl`). Used (trial mr7): 12 `sdfrbpq_1`, 13 `mux2`, 8 `nand2`, 8 `nor3`, 7 `inv`, 7 `o21ai`, 6 `buf_4`, 5 `a21oi`, 5 `nand3`, 5 `nor2`, 2 `a22oi`, 2 `and2`, 1 `or2` and 5 `antennanp`, in 25 clusters and 5 more for the diodes. 259 nets routed (140 changed, 119 held nets over the used spares' pins) and 86 tie nets emptied, 345 nets with new wiring; sign-off counts 334 nets rerouted and no cell added, removed, moved or resized.

| target | limit | derivative with spares (run release-9's layout) | metal-only ECO (trial mr7) |
|---|---|---|---|
| setup, slow / typical / fast | slack at least 0 | +0.088 / +2.043 / +2.606 ns | +0.032 / +2.043 / +2.606 ns |
| hold, slow / typical / fast | slack at least 0 | +0.160 / +0.093 / +0.045 ns | +0.160 / +0.093 / +0.045 ns |
| clock insertion delay, slow corner | at most 2.7 ns | 2.768 ns, missed (fast 1.173 ns) | 2.768 ns, missed |
| clock skew, slow corner | at most 0.6 ns | 0.636 ns, missed (fast 0.257 ns) | 0.636 ns, missed |
| `scan_en` insertion delay, slow corner | at most 2.5 ns | 2.313 ns (fast 0.989 ns) | 2.315 ns |
| clock-pin slew, typical corner | at most 150 ps | 118 ps | 118 ps |
| update, tick to load | at most 6,000 cycles | 4,473, at most 4,474 | 4,473, at most 4,474 |
| power, typical corner, 12-channel workload | at most 34.3 mW | 31.81 mW | 31.82 mW |
| static IR drop | 3% per rail | 0.699 mV | 0.699 mV |
| DRC, LVS, antenna | clean, no waiver | clean | clean |
| frozen against the derivative | base layers, placement, ports, pins, pin order, outline, Via4 and up | | unchanged but for the three listed nets' Metal5 wiring |
| coverage and mutants | sign-off's bars | lines 99.27%, branches 98.62%, mutants 29 of 30 and 20 of 20 in control logic | passed |
| record | within 2% of `runs/signoff.csv` | failed: a new layout, which only a `--record` run writes | failed: no row yet |

The clock misses come from the post-route repair's far-sink step, which put a buffer in front of each of 6 clock sinks farther than 400 um from their leaf driver to mend a clock-pin slew of 174.6 ps (trial s2). The step now moves such sinks to a copy of their leaf driver (trial t1: insertion 2.625 ns, skew 0.649 ns), and the derivative's padding target is now 0.45 ns on the repair's estimate, which t1 read 0.103 ns early. Trial t2 with both passed the own clock check at the slow corner (insertion 2.624 ns, skew 0.559 ns) and sign-off's slack, clocks and electrical checks (setup +0.185 ns, hold +0.045 ns at worst); its full sign-off was not run. Run release-9 rebuilt release 1.2's and release 1.3's layouts and signed both off again (SIGNOFF PASS, 28 and 29 checks; the lock check read N/A in its clone), with all 15 recorded figures of each equal to release-8's.

## Release 1.3

Release 1.3 is commit d782cfa, signed off by run release-7 on 2026-12-26: a clean checkout with an empty `build/`, `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` in 2 h 27 min, nothing committed into the checkout while it ran. It rebuilt release 1.2's repaired database byte for byte (the same database as run release-6, whose layout equals release-5's) and signed it off again with `signoff/vdll.toml`: SIGNOFF PASS, 29 checks. It then ran the ECO stage and signed off the ECO layout with `signoff/vdll_saturation.toml`: SIGNOFF PASS, 30 checks, none open. Every own script passed on both layouts (scan shift through all 8 chains, four-state reset simulation, clock check at both corners, densities, TopMetal2, feed points). The run wrote `runs/signoff.csv`. `signoff run signoff/vdll_saturation.toml --release` then passed the release bars on the same layout (SIGNOFF PASS, 31 checks, the record among them).

`make` still builds release 1.2; release 1.3 is release 1.2's repaired database with the ECO. What changed:

- Registers: `IRQ_STATUS.SATURATED` (bit 2, RW1C), its enable in `IRQ_ENABLE`, `SATURATION_COUNT` at 0x0020, and version 2 in `ID`. The rules, among them the review's R24 to R33, are in the interface's Saturation status section. No port changed.
- The RTL, model and testbench changes are the patches in `eco/saturation`, applied by `eco/apply.sh` to a copy in `build/eco/saturation/source`. The bench keeps its twelve runs, with new checks in eleven of them. The hold of the count at 0xFFFF needs about 6.3 million cycles, so it runs outside the twelve, in the hand-mutant script of the patched copy.
- The ECO stage (`eco/stage.sh`, specification, Functional ECO) resynthesizes the patched RTL with the frozen settings and copies the cones of 24 new registers and 36 changed ones into the database. A net of a new cone is taken from the layout where release 1.2's netlist has a net of the same structure, or of the same function proved by SAT (63 nets), so that 229 gates are copied (23 fanout buffers and 16 enable multiplexers among them) and 90 gates swept. The repair of the new nets adds 3 fanout buffers and 2 hold buffers. Run release-7: 265 cells added, 90 removed, none of the start moved or resized, 691 fill and decap cells removed for room, 278 fill cells over emptied sites, 4 antenna diodes, 916 nets rerouted against the ECO's own goal of at most 1,100. The trials, among them the runs that missed that goal with 1,375 to 1,914 rerouted nets before the cone copy matched by function, are in `runs/release_1_3.rst`.
- Release 1.2 to 1.3 (run release-7 for both): setup +0.230 / +2.271 / +2.727 to +0.145 / +2.277 / +2.727 ns, hold +0.243 / +0.158 / +0.097 to +0.245 / +0.159 / +0.094 ns (slow, typical, fast); clock insertion 2.638 to 2.630 ns and skew 0.542 to 0.542 ns at the slow corner (own check); `scan_en` insertion 2.014 to 2.382 ns (target 2.5 ns), since the new registers' scan enables hang on buffers that each take one load of a full tree net; power 22.878 to 23.100 mW (clock network 7.238 to 7.318 mW, target 24.4 mW); IR drop 0.854 mV in both; cell area 826,789 to 829,912 um2; wire 2,683,543 to 2,717,719 um; DRC and LVS clean. The worst setup path of the ECO layout runs through the new logic, along the carry of `SATURATION_COUNT` (`saturation_count[1]` to `saturation_count[12]`, +0.145 ns at the slow corner); the worst hold path through it has +0.195 ns at the fast corner (`target_count` to `response_error`), read with `REPORT_THROUGH='eco_saturation_*'` in `scripts/report_margin.tcl`. The accumulator loop keeps +2.255 ns. Chain 3 holds 853 flip-flops (831 to 834 in the others), since 19 of the new registers joined it.
- `make views` built the views of release-7's ECO layout (`VIEWS_VARIANT=saturation`, the default), and all 33 read-back comparisons pass. The LEF is byte for byte release 1.2's (run release-5). The Liberty models keep release 1.2's pins and arcs; over all their table values the change is 2.4 ps at the median at the slow corner and 0.7 ps at the fast corner, and at most 0.086 ns, in the clock-to-output of `bist_fail[2]` at the slow corner. The earliest clock-to-output of `s_axi_rdata[0]` at the fast corner is 1.3432 ns (1.3407 ns in release 1.2).
- `runs/release_1_3_eco.png` shows the ECO's cells on release-7's layout: 269 cells added (black, the 4 diodes among them; sign-off counts 265), 90 removed (blue), over the cells of the start (grey). It is written by `eco/picture.py` from two `eco/dump.tcl` listings and drawn by `flow/images_units.py`. `runs/final_layout.png` is release-7's routed ECO layout.
- `signoff/vdll_saturation.toml` signs off the ECO layout with the same limits, a `[frozen]` table against release 1.2's database (ports, pins, pin order, outline, placement and clock tree, with the 90 swept gates and the 24 new clock sinks excepted), and goals on the ECO's size.

## Release 1.2

Release 1.2 is commit 75b8a16, signed off by run release-5 on 2026-12-25: a clean checkout with an empty `build/`, `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` in 1 h 48 min, which wrote `runs/signoff.csv`. `signoff run --release` passed on the same layout (30 checks), and `make views VIEWS_VARIANT=base_eco` built every view, with 33 of 33 read-back comparisons passing. The RTL, the testbench and every target are those of release 1.1. What changed:

- The clock tree is built from `sg13g2_buf_4` and `sg13g2_buf_8` without dummy loads, and every leaf buffer with less than 45 fF of load is an `sg13g2_buf_4`. Release 1.1's tree builder had built 2,067 of its 2,069 clock buffers as `sg13g2_buf_16` and added 296 dummy loads.
- Power on the sustained workload fell from 30.472 mW (run release-4) to 22.878 mW, under the 24.4 mW target: clock network 14.751 to 7.238 mW, flip-flops 7.861 to 7.823 mW, combinational 4.818 to 4.774 mW, SRAMs 3.042 mW in both. The specification's Power section breaks both releases down by unit and group, with each clock gate's open time; flight, with a tick every 1 ms, is estimated at 16.8 mW.
- Setup +0.230 / +2.271 / +2.727 ns and hold +0.243 / +0.158 / +0.097 ns (slow, typical, fast), clock insertion 2.638 ns and skew 0.542 ns at the slow corner, cell area 826,789 um2 (890,527), wire length 2,683,540 um (2,724,363), IR drop 0.854 mV (1.413).
- The IR drop of release 1.1 doubled against release-1 because its worst point sits where three of the tree builder's `sg13g2_buf_16` delay-chain buffers abut on one row; with `sg13g2_buf_8` there the same point reads 0.854 mV. It is not a fault of the grid.
- `make power-estimate` and the breakdown scripts give the power of any database from the tree stage on; on release 1.1's and 1.2's final layouts the estimate is within 0.03% of sign-off's.
- The accumulator loop's slack is measured on the release run (+2.255 ns at the slow corner).

## Release 1.1

Release 1.1 is commit 031cb3e, signed off by run release-4 on 2026-12-25: a clean checkout with an empty `build/`, `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` in 2 h 12 min, which wrote `runs/signoff.csv`. `signoff run --release` passed on the same layout, and `make views VIEWS_VARIANT=base_eco` built every view, with 33 of 33 read-back comparisons passing. The RTL and every target are those of release 1.0. What changed:

- Every switching output is driven by a buffer beside its pin, with any hold delay ahead of it, and the north-edge outputs are timed with 0.55 pF, the derived load of the bus to the processor. `s_axi_rdata[0]`: driven by `sg13g2_buf_8` beside its pin in place of a delay cell, its slew into 0.55 pF is 0.454 ns at the slow corner (release-1's delay cell at the same load: 3.56 ns, over the kit's 2.507 ns), and its output hold at the fast corner is +0.359 ns (release-1, into 10 fF: +1.438 ns).
- `scan_en` is a tree built by location from its pin, with 2.036 ns of insertion at the slow corner, and the `shift` mode times a change of it with its port budget.
- Each corner has an early and a late Liberty model, so the chip times hold on the earliest clock-to-output delays. The earliest clock-to-output of `s_axi_rdata[0]` at the fast corner reads 1.3276 ns in the early model against 1.3282 ns on the layout.
- Hold is repaired at the endpoint first and setup to 0.2 ns of slack. The worst setup slack went from +0.047 ns (release-1) to +0.225 ns, channel 6's accumulate path from +0.047 ns to +1.065 ns and the engine's `loop_word[124]` from +0.063 ns to +0.332 ns.
- The placement pictures come from this run, one of them coloured by unit.

## Release 1.0

Release 1.0 is commit fb9e402, signed off by run release-1 on 2026-12-25 (`runs/closure.rst`).

## RTL freeze

The RTL is frozen at commit 408dc24. From here an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.
