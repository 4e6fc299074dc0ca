# usage: REPORT_CORNER=slow|fast REPORT_ODB=... REPORT_SPEF=... openroad -no_init -exit scripts/report_margin.tcl
# Hand-off figures of one corner on an extracted layout: the driver, slew and load of s_axi_rdata[0], output
# hold at the bus, the slack of the two paths named in run record release-2, the accumulator loop, and the
# worst slack, and with REPORT_THROUGH the worst paths through the cells that it names.
set corner $::env(REPORT_CORNER)
set corners {
    slow {cells slow_1p08V_125C srams slow_1p08V_125C}
    fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
set views [dict get $corners $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views cells].lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $views srams].lib
}
read_db $::env(REPORT_ODB)

# the sign-off extraction writes a divider of | where the flat layout's names hold a slash
set divider /
set header [open $::env(REPORT_SPEF)]
while {[gets $header line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $header
sta::set_path_divider $divider
read_spef $::env(REPORT_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/vdll_func.sdc"}]

# s_axi_rdata[0]
set port [get_ports {s_axi_rdata[0]}]
set net [get_nets {s_axi_rdata[0]}]
foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
        puts "s_axi_rdata\[0\] driver: [get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
    }
}
report_net -digits 4 [get_full_name $net]
report_checks -path_delay min -to $port -fields {slew cap} -digits 4
report_checks -path_delay max -to $port -fields {slew cap} -digits 4
report_check_types -max_slew -max_capacitance -violators -digits 4

# the two worst setup paths of run release-1
set accumulator [get_pins {u_channel_bank.g_channel\[6\].u_channel.g_tap\[2\].accumulator_q\[17\]$_DFF_PN0_/D}]
set loop_word [get_pins {u_engine.loop_word\[124\]$_DFFE_PN0P_/D}]
foreach {label pins} [list accumulator $accumulator loop_word $loop_word] {
    if {[llength $pins] != 1} {
        puts "Error: [llength $pins] pins match the $label endpoint"
        exit 1
    }
    puts "endpoint $label [get_full_name $pins] setup slack [format %.3f [get_property $pins slack_max]]"
    report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 3
}
# the accumulator loop (exit criterion 2): the worst setup slack into any bit of the engine's 72-bit
# accumulator, and the path from its bit 0 to its bit 63
set accumulator_pins [get_pins -quiet {u_engine.accumulator[*]$_DFF*/D}]
if {[llength $accumulator_pins] != 72} {
    puts "Error: [llength $accumulator_pins] accumulator D pins found, 72 expected"
    exit 1
}
set worst ""
foreach pin $accumulator_pins {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
    }
}
puts "accumulator loop: worst setup slack [format %.3f [lindex $worst 0]] ns into [lindex $worst 1]"
report_checks -path_delay max -through [get_pins {u_engine.accumulator[0]$_DFF*/Q}] \
    -to [get_pins {u_engine.accumulator[63]$_DFF*/D}] -digits 3 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# a change of scan_en, timed in the shift mode only
report_checks -from [get_ports scan_en] -path_delay max -digits 3 -format end
report_checks -from [get_ports scan_en] -path_delay min -digits 3 -format end

# paths through the cells that a functional ECO added (REPORT_THROUGH, a pattern of their names)
if {[info exists ::env(REPORT_THROUGH)]} {
    set added [get_cells -quiet $::env(REPORT_THROUGH)]
    if {[llength $added] == 0} {
        puts "Error: no cell matches $::env(REPORT_THROUGH)"
        exit 1
    }
    puts "[llength $added] cells match $::env(REPORT_THROUGH)"
    report_checks -path_delay max -through $added -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -through $added -digits 3
}
