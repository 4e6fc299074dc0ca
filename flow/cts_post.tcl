source flow/clock_divider.tcl
source flow/clock_fanout.tcl
source flow/clock_trim.tcl
source flow/clock_trunk.tcl
source flow/hold_endpoints.tcl
source flow/port_buffers.tcl
source flow/clock_size.tcl
place_divider_gate
attach_macro_clocks
split_clock_fanout
buffer_clock_port
if {!$::trunk_repeaters} {
    remove_trunk_repeaters
}
estimate_parasitics -placement
size_clock_leaves sg13g2_buf_4 0.045

# latency trim and balance
estimate_parasitics -placement
trim_clock_latency $::clock_latency_target $::clock_skew_window $::clock_trim_rounds $::clock_trim_shared
delay_register_tree $::register_tree_stages
estimate_parasitics -placement
trim_ctrl_latency $::ctrl_latency_share
apply_trunk_rule

# constraints on the built tree
# the port budgets count from the tree's mean arrival, so the SDC is read again now that the tree exists
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# output drivers for the chip's loads, ahead of the repairs that time them
buffer_output_ports
estimate_parasitics -placement

# timing repair and legal cells
# Setup slack of less than 1.5 ns cannot take a delay cell (0.8 ns at the slow corner) with margin left.
delay_hold_endpoints $::env(HOLD_SLACK_MARGIN) 1.5 hold_endpoint
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
