include = ["signoff/vdll.limits.toml", "signoff/vdll.power.toml"]
design = "build/eco/bist_level/source/design.json"

[vars]
variant = "bist_level"

[files]
synth = "build/flow/results/ihp-sg13g2/vdll/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vdll/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vdll/$variant/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/vdll/saturation/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# begin of the cells listed by eco/frozen_except.py
except = [
  # gates of the old cones left without loads by the cone copy, swept
  # new registers, each on an existing clock leaf net
  "bist_low_seen$_DFF_PN0_",
]
# end of the cells listed by eco/frozen_except.py
reason = "the delivered vdll_top is release 1.3's layout with the BIST level change copied in: a new register on an existing clock leaf and the pin register's new cone"

# the change's own size (run b1): 5 cells of the cone copy (the new register and 4 gates) and 4 that the
# repair of the new nets adds (3 fanout buffers, 1 hold buffer), the routing round's antenna diode not
# counted; 18 nets with new pins and the wide-wire nets that the routing rounds lay out again
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 63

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
