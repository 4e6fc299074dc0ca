source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $report "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
close $report

# worst paths by group
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $::env(REPORTS_DIR)/place_timing.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $::env(REPORTS_DIR)/place_timing.rpt

# accumulator loop
set accumulator [get_cells -filter "ref_name =~ sg13g2_sdf*" u_engine.accumulator*]
puts "accumulator registers [llength $accumulator]"
report_checks -path_delay max -from $accumulator -to $accumulator -fields {fanout cap slew} -digits 3 \
    > $::env(REPORTS_DIR)/place_accumulator.rpt
