set failures 0

proc result {name passed value limit} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name $value $limit"
    if {!$passed} {
        incr ::failures
    }
}

# a check that cannot read its inputs fails at once
proc require {name path} {
    if {$path eq "" || ![file isfile $path]} {
        result $name 0 missing [expr {$path eq "" ? "unset" : $path}]
        exit 1
    }
    return $path
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# one corner a session
# With both corners loaded, clk_ctrl would take the slow corner's latency up to the divider's gate at the
# fast corner too.
set corner [setting CHECK_CORNER]
set corners {
    slow {cells slow_1p08V_125C srams slow_1p08V_125C insertion 2.7 skew 0.6}
    fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    result CHECK_CORNER 0 [expr {$corner eq "" ? "unset" : $corner}] slow|fast
    exit 1
}
set views [dict get $corners $corner]
read_liberty [require cells_liberty \
    "[setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views cells].lib"]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty [require sram_liberty \
        "[setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $views srams].lib"]
}
read_db [require CHECK_ODB [setting CHECK_ODB]]

# parasitics
# Only the sign-off run's extraction counts. Placement estimates serve while the block is not routed,
# and must be asked for by name.
set suffix ""
if {[setting CHECK_PARASITICS] eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set suffix _estimate
    puts "note: parasitics estimated from placement, so every figure below is an estimate"
} else {
    set spef [require CHECK_SPEF [setting CHECK_SPEF]]
    # the sign-off extraction writes a divider of | where the flat layout's names hold a slash
    set divider /
    set header [open $spef]
    while {[gets $header line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $header
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

set ::clock_tree_built 1
read_sdc [require CHECK_SDC [setting CHECK_SDC constraints/vdll_func.sdc]]

# annotation of the clock nets
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
    result clock_annotation_$corner$suffix 0 unreadable "report_parasitic_annotation"
    exit 1
}
set unannotated_pins {}
foreach line [split $text \n] {
    dict set unannotated_pins [string trim $line] 1
}
set clock_nets 0
set unannotated 0
foreach net [[ord::get_db_block] getNets] {
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[$net getSigType] ne "CLOCK" || [llength $pins] < 2} {
        continue
    }
    incr clock_nets
    foreach pin $pins {
        if {[dict exists $unannotated_pins [string map {\\ {}} [$pin getName]]]} {
            incr unannotated
            break
        }
    }
}
result clock_annotation_$corner$suffix [expr {$clock_nets > 0 && $unannotated == 0}] \
    "$unannotated/${clock_nets}_nets_unannotated" 0

# sinks
# every register and every SRAM clock pin, on clk_core or on clk_ctrl behind the divider's gate
set sinks [all_registers -edge_triggered -clock_pins]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[string match *CLK [get_property $pin lib_pin_name]]} {
            lappend sinks $pin
        }
    }
}
set arrivals {}
set unclocked {}
set per_clock {clk_core 0 clk_ctrl 0}
foreach pin [lsort -unique $sinks] {
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![dict exists $per_clock $clocks] || ![string is double -strict $arrival]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict incr per_clock $clocks
    lappend arrivals [list $arrival $clocks [get_full_name $pin]]
}
set count [llength $arrivals]
result clock_sinks_$corner$suffix [expr {$count > 0 && ![llength $unclocked]}] \
    "$count/[expr {$count + [llength $unclocked]}]([join [lmap {clock sinks} $per_clock {list $clock:$sinks}] ,])" all
foreach name [lrange $unclocked 0 9] {
    puts "unclocked $name"
}
if {!$count} {
    exit 1
}

# insertion delay and skew
# The late rise arrival from the clk_core port, with the SDC's driving cell and derates, as timing sees it.
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
foreach figure {insertion skew} value [list $latest [expr {$latest - $earliest}]] {
    set shown [format %.3fns $value]
    if {[dict exists $views $figure]} {
        set limit [dict get $views $figure]
        result clock_${figure}_$corner$suffix [expr {$value <= $limit}] $shown [format <=%.3fns $limit]
    } else {
        result clock_${figure}_$corner$suffix 1 $shown none
    }
}
foreach {label entries} [list latest [lreverse [lrange $arrivals end-4 end]] earliest [lrange $arrivals 0 4]] {
    foreach entry $entries {
        lassign $entry arrival clock pin
        puts [format "%-8s %.3f ns  %-8s %s" $label $arrival $clock $pin]
    }
}

# scan enable tree
# The functional constraints hold scan_en by case analysis. It is released here, and its insertion delay is
# the arrival at each flip-flop's scan enable and each clock gate's test enable less the arrival at the pin.
set scan_limits {slow 2.5}
unset_case_analysis [get_ports scan_en]
# the arrivals are read only once a path search from the port has run
find_timing_paths -from [get_ports scan_en] -group_path_count 1
set port_pin [sta::find_pin scan_en]
set port_arrival [get_property $port_pin arrival_max_rise]
if {![string is double -strict $port_arrival]} {
    result scan_enable_port_$corner$suffix 0 unreadable "arrival at scan_en"
    exit 1
}
set scan_arrivals {}
set unreached {}
foreach pin [get_pins -hierarchical */SCE] {
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $arrival] || ![string is double -strict $fall]} {
        lappend unreached [get_full_name $pin]
        continue
    }
    lappend scan_arrivals [list [expr {max($arrival, $fall) - $port_arrival}] [get_full_name $pin]]
}
set count [llength $scan_arrivals]
result scan_enable_loads_$corner$suffix [expr {$count > 0 && ![llength $unreached]}] \
    "$count/[expr {$count + [llength $unreached]}]" all
foreach name [lrange $unreached 0 9] {
    puts "not reached from scan_en: $name"
}
if {$count} {
    set scan_arrivals [lsort -real -index 0 $scan_arrivals]
    set latest [lindex $scan_arrivals end 0]
    set shown [format %.3fns $latest]
    if {[dict exists $scan_limits $corner]} {
        set limit [dict get $scan_limits $corner]
        result scan_enable_insertion_$corner$suffix [expr {$latest <= $limit}] $shown [format <=%.3fns $limit]
    } else {
        result scan_enable_insertion_$corner$suffix 1 $shown none
    }
    puts [format "earliest %.3f ns  %s" {*}[lindex $scan_arrivals 0]]
    puts [format "latest   %.3f ns  %s" {*}[lindex $scan_arrivals end]]
}

if {$failures} {
    exit 1
}
