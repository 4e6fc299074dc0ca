set core_period 7.27
set half_period [expr {$core_period / 2}]

# functional mode
# test_mode is held low in functional operation. It only selects the reset bypass of the synchronizers,
# so its half-period input budget would otherwise be charged to every reset pin of the block.
set_case_analysis 0 [get_ports test_mode]

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# control clock
# the divider's clock gate passes every second core pulse, so clk_ctrl is declared on the gate output with
# the core clock's first, second and fifth edges: a 14.54 ns period, high for half a core period.
set divider_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_clock_divider*]
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name clk_ctrl -source [get_ports clk_core] -edges {1 2 5} $divider_output

# forwarded control clock
# the processor's bus is clocked from this pin, so the AXI and interrupt budgets below count from it.
create_generated_clock -name clk_ctrl_out -source $divider_output -master_clock clk_ctrl -divide_by 1 \
    [get_ports clk_ctrl_out]

# margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port environment
# The north-edge outputs drive the bus across the die to the processor, about 3 mm of wire, so they carry
# 0.55 pF. The other outputs are received within 50 um of their pins (integration notes).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.550 [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata
    s_axi_rresp s_axi_rvalid irq clk_ctrl_out}]

source /opt/signoff/sdc.tcl

# front end, east edge
set front_end [get_ports {fe_sample_i fe_sample_q fe_sample_valid fe_tick}]
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 2.6 $front_end
set_input_delay {*}$core_edge -min 0.0 $front_end

# processor bus and interrupt, north edge
set bus_inputs [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready
    s_axi_araddr s_axi_arvalid s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid irq}]
set bus_edge [at_mean_arrival clk_ctrl_out]
set_input_delay {*}$bus_edge -max 7.3 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 7.3 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# scan enable
# scan_en is held low in functional operation, and the shift mode times the chains. The flow sets
# FLOW_SCAN_PATHS and leaves it free instead, so that hold is repaired on the chains at the functional clock
# too. Its own paths there, into every flip-flop and clock gate, are timed in neither sign-off mode, since
# both hold it constant, so their setup is false and their hold budget is set wide below.
set flow_scan_paths [expr {[info exists ::env(FLOW_SCAN_PATHS)] && $::env(FLOW_SCAN_PATHS)}]
if {$flow_scan_paths} {
    set_false_path -setup -from [get_ports scan_en]

    # With both corners in one session, OpenSTA gives clk_ctrl_out the slow corner's latency up to the
    # divider at the fast corner too, so the flow would repair bus output hold that sign-off, one corner at a
    # time, does not see. The flow leaves that hold check to sign-off.
    set_false_path -hold -to $bus_outputs
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# scan and memory BIST, south edge
set test_inputs [get_ports {scan_en test_mode scan_in bist_start}]
set test_outputs [get_ports {scan_out bist_done bist_fail}]
set_input_delay {*}$core_edge -max $half_period $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -max $half_period $test_outputs
set_output_delay {*}$core_edge -min 0.0 $test_outputs
if {$flow_scan_paths} {
    set_input_delay {*}$core_edge -min $half_period [get_ports scan_en]
}

# asynchronous inputs
# rst_n has no clock of its own. Both its assertion and its release pass a two-stage synchronizer on
# clk_core (bypassed in test_mode), so only its delay to the first stage is bounded, without a hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn is the processor's own reset and passes a synchronizer on clk_core in the same way.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] $core_period
set_false_path -hold -from [get_ports s_axi_aresetn]
