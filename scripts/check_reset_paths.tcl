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
set corner [setting CHECK_CORNER]
set corners {
    slow {cells slow_1p08V_125C srams slow_1p08V_125C}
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

# The assertion of a domain reset clears registers between clock edges, and their outputs reach the
# SRAM pins and the bus slave by the next edge. OpenSTA leaves the preset and clear arcs out of path
# search unless asked, so they are switched on before the constraints are read.
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
    result preset_clear_arcs_$corner$suffix 0 disabled enabled
    exit 1
}
set ::clock_tree_built 1
read_sdc [require CHECK_SDC [setting CHECK_SDC constraints/vdll_func.sdc]]

# sources and endpoints
# The divider's synchronizer is left out. It asserts in the same cycle as both domain synchronizers and
# stops clk_ctrl, so no clk_ctrl edge captures what it clears, and it reaches no SRAM pin.
set sources {}
foreach {group pattern} {
    core u_reset_control.u_core_sync.synchronized*
    bus u_reset_control.bus_hold*
} {
    dict set sources $group [get_cells -filter "ref_name =~ sg13g2_*df*" $pattern]
}
foreach {group cells} $sources {
    if {[llength $cells] != 1} {
        result reset_source_${group}_$corner$suffix 0 "[llength $cells]_cells" 1
        exit 1
    }
}
set sram_pins {}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![string match *CLK [get_property $pin lib_pin_name]]} {
            lappend sram_pins $pin
        }
    }
}
# the data pins of the slave's registers; their clear pins keep sign-off's recovery and removal checks
set slave_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" {u_axi_slave.*}] \
    -filter "lib_pin_name == D"]
set endpoints [dict create sram $sram_pins slave $slave_pins]
result reset_endpoints_$corner$suffix [expr {[llength $sram_pins] > 0 && [llength $slave_pins] > 0}] \
    "[llength $sram_pins]_sram_pins,[llength $slave_pins]_slave_register_inputs" nonzero
if {![llength $sram_pins] || ![llength $slave_pins]} {
    exit 1
}

# worst setup and hold slack of each group
# The bus reset reaches the SRAM pins only through registers of the core domain, so that group holds no
# path. Each of the others must hold one, since a reset that reaches none has lost its connection.
set expected {core_to_sram core_to_slave bus_to_slave}
foreach {group cells} $sources {
    foreach {target pins} $endpoints {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -from $cells -to $pins -path_delay $delay -group_path_count 1 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
            set name reset_${group}_to_${target}_${check}_$corner$suffix
            if {![llength $paths]} {
                set passed [expr {"${group}_to_$target" ni $expected}]
                result $name $passed no_path [expr {$passed ? "none_expected" : "a_path"}]
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                result $name 0 unreadable_slack >=0
                continue
            }
            set endpoint [get_full_name [get_property $path endpoint]]
            result $name [expr {$slack >= 0}] [format %.3fns $slack] >=0ns
            puts "  endpoint $endpoint"
        }
    }
}

# the worst path of each corner, in full
foreach {group cells} $sources {
    report_checks -from $cells -to [concat $sram_pins $slave_pins] -path_delay max -format full_clock_expanded \
        -fields {fanout slew cap} -digits 3
}
report_checks -from [dict values $sources] -to [concat $sram_pins $slave_pins] -path_delay min \
    -format full_clock_expanded -digits 3

if {$failures} {
    exit 1
}
