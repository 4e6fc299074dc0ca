kind = "block"
kit = "ihp-sg13g2"

# twice the 47,465 logic cells of the first synthesis at 12 channels
cells = 95000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock and its divide-by-two
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 14.54
uncertainty_ns = [0.05, 0.22]

# other clocks in func
[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# front end, east edge
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

# processor bus and interrupt, north edge
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# test ports, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# tick to rate words loaded
[[goal]]
figure = "bench_max_update_cycles"
max = 6000

# three 256x32 and two 256x64 srams
[[goal]]
figure = "macro_area_um2"
min = 334826

# outline at the starting utilization of 54%, 1.4:1, from the first synthesis at 12 channels and the five srams
[[goal]]
figure = "die_area_um2"
min = 2383000
max = 2432000

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.39
max = 1.41
