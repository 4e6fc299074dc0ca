# one corner a session, as sign-off times them; REPORT_CORNER is slow or fast
set corner $::env(REPORT_CORNER)
set cells [expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m40C"}]
set macros [expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m55C"}]
define_corners $corner
read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$macros.lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/vdll_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/cts_$corner.rpt w]
puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "worst hold slack [format %.3f [sta::worst_slack -min]] ns, total [format %.3f [sta::total_negative_slack -min]] ns"

# arrival at every register and SRAM clock pin; the clock gates' own pins lie higher in the tree
proc spread {pins} {
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return "[llength $pins] pins, arrival [format %.3f $earliest] to [format %.3f $latest] ns, skew [format %.3f [expr {$latest - $earliest}]] ns"
}
set sinks [all_registers -edge_triggered -clock_pins]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
    lappend sinks [get_pins [get_full_name $sram]/A_CLK]
}
set gates {}
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    lappend gates [get_pins [get_full_name $gate]/CLK]
}
puts $report "registers and SRAMs: [spread $sinks]"
puts $report "clock gates: [spread $gates]"

# the same with the trunk rule's nets at their width
# The placement estimate gives them the default clock wire, which reads the derivative's tree 0.44 ns late
# at the slow corner (trial d3). With the kit's sheet resistance at the rule's width it reads 0.23 ns early,
# since routed detours and the gated branches' extraction are not in it, so both figures are reported.
source flow/trunk_estimate.tcl
puts $report "nets with the trunk rule at its width: [estimate_trunk_parasitics]"
puts $report "registers and SRAMs, trunk at its width: [spread $sinks]"
puts $report "clock gates, trunk at its width: [spread $gates]"
close $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORTS_DIR)/cts_$corner.rpt
