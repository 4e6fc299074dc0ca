# timing of a change's endpoints on the flow's placement estimate, one corner a session
# METAL_CORNER slow checks setup against METAL_MARGIN, fast checks hold against it
set corner $::env(METAL_CORNER)
set cells [expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m40C"}]
set macros [expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m55C"}]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$macros.lib
}
read_db $::env(METAL_ODB)
set ::clock_tree_built 1
read_sdc constraints/vdll_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set property [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set channel [open $::env(METAL_ENDPOINTS)]
set names [split [string trim [read $channel]] \n]
close $channel
set failed 0
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "eco: endpoint $name not found"
    }
    set slack [get_property $pin $property]
    set verdict [expr {$slack < $::env(METAL_MARGIN) ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s %s %.3f ns %s" $corner $property $slack $name]
}
if {$failed} {
    error "eco: $failed endpoints of the change under $::env(METAL_MARGIN) ns at the $corner corner"
}
puts "eco: [llength $names] endpoints of the change at or over $::env(METAL_MARGIN) ns at the $corner corner"
