# Icefield-VDLL

Icefield-VDLL is the vector delay lock loop of a GEO spacecraft GPS receiver. It correlates the front end's 2-bit I and Q samples in 8 tracking channels, forms code and frequency errors at each receiver tick, runs an eight-state navigation filter with two-body and J2 propagation on one 32 x 32 multiplier and 72-bit accumulator, and steers every channel's code and carrier NCOs from the predicted ranges and range rates. It is one flat block, `vdll_top`, on IHP SG13G2 with five single-port SRAMs, targeted at 137.5 MHz at the slow corner.

<img src="runs/place_layout.png" width="420" alt="placed layout">

The block is **not signed off**. It is placed at full size on its designed floorplan and has a first clock tree. Routing, GDS and the full sign-off run are still open.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, slow corner | 7.27 ns, slack at least 0 | -0.104 ns placed, ideal clocks | place-2 | bb8e46c |
| accumulator loop, no multicycle path | slack at least 0 | +2.789 ns placed | place-2 | bb8e46c |
| update, tick to load | at most 6,000 cycles | 3,089 cycles (bench, 8 channels) | `--only bench` | bb8e46c |
| logic cells | about 31,000 | 35,684 at 8 channels | synthesis | 162a693 |
| SRAM area | 334,826 um2 | 334,827 um2 | place-2 | bb8e46c |
| core shape, starting utilization | 1.4:1, 54% | 1.400:1, 55.9% after placement | place-2 | bb8e46c |
| signals on Metal1 to Metal5, nothing on TopMetal2 | | held by the floorplan check | place-2 | bb8e46c |
| clock insertion delay and skew, slow corner | 2.7 ns, 0.6 ns | 3.001 ns and 0.694 ns at the clock tree, placement parasitics | cts-1 | 0ef0591 |
| hold at the slow and fast corners | slack at least 0 | +0.055 ns and +0.050 ns at the clock tree, 455 hold buffers | cts-1 | 0ef0591 |
| setup after the clock tree | slack at least 0 | +0.060 ns, placement parasitics | cts-1 | 0ef0591 |
| static IR drop | 3% per rail | not analysed | | |
| coverage | 90% of lines and branches | 99.1% and 98.4% | `--only coverage` | 3c3a2f8 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `--only mutants` | 3c3a2f8 |

Runs are listed in `runs/runs.csv`, with a record of each in `runs/`.

## Closed and open

Closed: the specification and review table (`doc/`), the bit-exact reference model and its tests, the RTL at full size, the testbench against the model (10 runs), coverage and mutants, constraints for `func` and `shift`, synthesis, floorplan, power grid and placement with the floorplan check.

Open: scan chain stitching, a clock trunk that brings the insertion delay and skew within target, routing, antenna repair, fill, GDS, the hand-off views, IR drop, the scan shift simulation, and the full sign-off run. The engine's instruction fetch missed by 0.104 ns at placement and met setup only after the repair at the clock tree (+0.060 ns), so it gets one more fetch stage before routing. Mutant survivors left with their reasons: a lost reset on the load delay registers (flushed by the engine's own reset before it can act), and the channel 7 carrier word's clock-gate select (channel 7's own write is always the last before a load at 8 channels).

## Use

Tools needed: the `signoff` command, which is the project's sign-off, and on PATH yosys (with read_slang), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog 13, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the four-state reset check, `signoff run signoff/vdll.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check, and `signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `report-place`, `images`, `cts`, `report-cts`, `route`, `finish` and `signoff`. Vectors are regenerated with `python3 tb/gen_vectors.py` and the program ROM with `python3 -m model.assembler`. `build/` may be a link to a folder outside the checkout.
