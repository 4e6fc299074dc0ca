set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $views/work
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
    slow {cells slow_1p08V_125C srams slow_1p08V_125C}
    fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
set view [dict get $corners $corner]

# one corner a session
# With both corners loaded, the fast model would take the slow corner's clock-to-output delays.
read_liberty $cells/sg13g2_stdcell_[dict get $view cells].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $srams/${sram}_[dict get $view srams].lib
}
read_verilog $views/vdll_top.v
link_design vdll_top
read_spef $views/vdll_top_$corner.spef

# constraints for the model
# The model's arcs can only start at a port, so clk_ctrl and clk_ctrl_out are left undeclared and clk_core
# runs through the divider's gate: the bus ports then get arcs from clk_core. The port budgets are dropped,
# and so is the clock port's driving cell, which the model would otherwise add to every arc. The output
# loads go too: once the parasitics are read, a load that the model writer takes off is still timed, and
# every clock-to-output arc came out one 10 fF load too slow.
proc commands {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split [string map [list "\\\n" " "] $text] \n]
}
set kept {}
set dropped {generated 0 budget 0 load 0 clock_driver 0}
foreach command [commands $views/vdll_top_func.sdc] {
    if {[regexp {^set_(input|output)_delay } $command]} {
        dict incr dropped budget
    } elseif {[regexp {^set_load } $command]} {
        dict incr dropped load
    } elseif {[regexp {clk_ctrl} $command]} {
        dict incr dropped generated
    } elseif {[regexp {^set_driving_cell .*\[get_ports \{clk_core\}\]$} $command]} {
        dict incr dropped clock_driver
    } else {
        lappend kept $command
    }
}
puts "model constraints leave out: $dropped"
if {[dict get $dropped generated] == 0 || [dict get $dropped budget] == 0 || [dict get $dropped load] == 0
        || [dict get $dropped clock_driver] != 1} {
    puts "Error: vdll_top_func.sdc does not hold the generated clocks, budgets, loads and clock driver expected"
    exit 1
}
set model_sdc $work/model_func.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $model_sdc

# model
set raw $work/vdll_top_${corner}_raw.lib
write_timing_model -library_name vdll_top_$corner -cell_name vdll_top $raw

# early and late arrivals at the outputs
# The writer keeps only the latest arrival of each output transition and clock edge, and leaves out the
# derates. These arrivals, taken in the same state, turn its tables into the early model.
unset_timing_derate
set pattern {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)}
set arrivals [open $work/arrivals_$corner.tsv w]
foreach port [all_outputs] {
    sta::redirect_string_begin
    report_arrival -digits 5 $port
    set text [sta::redirect_string_end]
    foreach {match clock edge rise_early rise_late fall_early fall_late} [regexp -all -inline $pattern $text] {
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        puts $arrivals [join [list [get_full_name $port] $clock $edge $rise_early $rise_late $fall_early $fall_late] \t]
    }
}
close $arrivals

# the block's own timing of the read-back paths, as the model counts it
# The model leaves out derates and uncertainty, and counts each input from its port and each output from
# the core clock's edge at its port. The parasitics are read again so that the new loads are timed.
set_load 0.010 [all_outputs]
read_spef $views/vdll_top_$corner.spef
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk_core] period]
set input [get_ports {fe_sample_i[0]}]
set output [get_ports {s_axi_rdata[0]}]
set forwarded [get_ports clk_ctrl_out]
set_input_delay 0 -clock clk_core $input
set_output_delay 0 -clock clk_core $output
set_output_delay 0 -clock clk_core $forwarded

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $ends] != 1} {
        puts "Error: no $side path $args"
        exit 1
    }
    return [lindex $ends 0]
}
set setup [expr {$period - [sta::time_sta_ui [[worst max -from $input] slack]]}]
set hold [expr {-[sta::time_sta_ui [[worst min -from $input] slack]]}]
set late [sta::time_sta_ui [[worst max -to $output] data_arrival_time]]
set early [sta::time_sta_ui [[worst min -to $output] data_arrival_time]]
set rise [sta::time_sta_ui [[worst max -rise_to $forwarded] data_arrival_time]]
set rise_early [sta::time_sta_ui [[worst min -rise_to $forwarded] data_arrival_time]]
set fall [expr {[sta::time_sta_ui [[worst max -fall_to $forwarded] data_arrival_time]] - $period / 2}]
set fall_early [expr {[sta::time_sta_ui [[worst min -fall_to $forwarded] data_arrival_time]] - $period / 2}]
report_checks -from $input -format full_clock_expanded
report_checks -to $output -path_delay min_max -format full_clock_expanded

set facts [open $work/block_$corner.tsv w]
puts $facts "setup\tfe_sample_i\[0\]\t[format %.4f $setup]"
puts $facts "hold\tfe_sample_i\[0\]\t[format %.4f $hold]"
puts $facts "clock_to_output\ts_axi_rdata\[0\]\t[format %.4f $late]"
puts $facts "clock_to_output_early\ts_axi_rdata\[0\]\t[format %.4f $early]"
puts $facts "forwarded_rise\tclk_ctrl_out\t[format %.4f $rise]"
puts $facts "forwarded_fall\tclk_ctrl_out\t[format %.4f $fall]"
puts $facts "forwarded_rise_early\tclk_ctrl_out\t[format %.4f $rise_early]"
puts $facts "forwarded_fall_early\tclk_ctrl_out\t[format %.4f $fall_early]"
close $facts
