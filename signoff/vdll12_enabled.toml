include = ["signoff/vdll12.limits.toml", "signoff/vdll12.power.toml"]
design = "build/eco/enabled/source/design.json"

[vars]
variant = "vdll12_enabled"

[files]
synth = "build/flow/results/ihp-sg13g2/vdll/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vdll/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vdll/$variant/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/vdll/vdll12_eco/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# the changed nets whose old routes reached Metal5, laid out again below it (eco/metal.sh checks this list)
except = ["u_channel_bank.g_channel[10].enabled", "u_channel_bank.g_channel[1].enabled", "u_regfile.response_data[8]$_SDFFCE_PN0P__D", "u_regfile.target_count$_DFF_PN0__D_sg13g2_nor3_1_Y_A"]
reason = "version 3 is the derivative's signed-off layout with spare cells reconnected in Metal1 to Metal4 and their vias, so the base layers, the placement and every wire from Via4 up stay as they are, but for the four changed nets whose old routes reached Metal5 (two channels' enable nets and two nets of the register file's read and count cones)"

# the change's own size, from the reconnection's list of nets to route again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the change's own count of nets with new wiring (eco_size.txt): on run d1's derivative the stage routed
# 238 nets in its last round and emptied 78 tie nets of used spares and diodes, 316 in all; sign-off counts
# the nets whose wiring differs
[[goal]]
figure = "nets_rerouted"
max = 316

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vdll_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdll_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "outside resets, asserted and released through two-stage synchronizers on clk_core"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
modes = ["shift"]
reason = "with scan_en low the bus reset still reaches the first stages of its synchronizers on clk_core, whose outputs test_mode bypasses"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes both domain resets straight from rst_n, which is held high while the chains shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and RAM word is 32-bit aligned, so the two low address bits select nothing"

# power on the 12-channel workload, 5% above the specification's budget of 32.7 mW
[[goal]]
figure = "power_mw"
max = 34.3
