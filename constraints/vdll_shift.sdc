set shift_period 40.0
set half_period [expr {$shift_period / 2}]

# scan shift
# shift holds test_mode at 1, so both domain resets come straight from rst_n. scan_en is 1 while the chains
# shift and opens every clock gate. It is left free here, so that a change of it is timed at the shift
# clock into every flip-flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

# core clock
create_clock -name clk_core -period $shift_period [get_ports clk_core]

# forwarded control clock
# while the chains shift, scan_en holds the divider's gate open, so the pin carries the core clock itself.
create_generated_clock -name clk_ctrl_out -source [get_ports clk_core] -divide_by 1 [get_ports clk_ctrl_out]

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

# scan chains and memory BIST, south edge
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max $half_period [get_ports {scan_en scan_in bist_start}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_in bist_start}]
set_output_delay {*}$core_edge -max $half_period [get_ports {scan_out bist_done bist_fail}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out bist_done bist_fail}]

# front end, east edge
set front_end [get_ports {fe_sample_i fe_sample_q fe_sample_valid fe_tick}]
set_input_delay {*}$core_edge -max $half_period $front_end
set_input_delay {*}$core_edge -min 0.0 $front_end

# processor bus and interrupt, north edge
set bus_inputs [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready
    s_axi_araddr s_axi_arvalid s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid irq}]
set bus_edge [at_mean_arrival clk_ctrl_out]
set_input_delay {*}$bus_edge -max $half_period $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max $half_period $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# asynchronous inputs
# rst_n reaches every register's reset pin in test_mode and is held high while shifting, so it is bounded
# to one functional core period from its pin, without a hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 7.27
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn only feeds its synchronizer, which test_mode bypasses, so it is bounded like rst_n.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] 7.27
set_false_path -hold -from [get_ports s_axi_aresetn]
