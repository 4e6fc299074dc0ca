# latency trim
# The tree builder pads branches with chains of delay buffers to balance gated against free branches, and
# overshoots, so the latest sinks end up well above the insertion target. While the latest sink is above
# the target, the nearest chained delay buffer on its clock path is removed, unless that would take one of
# the buffer's own sinks below the skew window.

proc clock_path_delay_buffers {pin} {
    set names {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $names
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match delaybuf* [$inst getName]]} {
            lappend names [$inst getName]
        }
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $names
        }
    }
}

# earliest clock arrival among the sinks below a buffer
proc earliest_sink_arrival {inst} {
    set earliest 1e9
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$load findITerm X] getNet]
            } elseif {[string match sg13g2_slgcp* $master]} {
                lappend nets [[$load findITerm GCLK] getNet]
            } elseif {[string match *CLK [[$iterm getMTerm] getName]]} {
                set arrival [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                if {$arrival ne "" && $arrival < $earliest} {
                    set earliest $arrival
                }
            }
        }
    }
    return $earliest
}

# With shared set, a chained buffer whose input net also feeds other branches may go as well, as long as its
# driver keeps at most 8 loads.
proc trim_clock_latency {target window {rounds 80} {shared 0}} {
    set block [ord::get_db_block]
    set pins [all_registers -edge_triggered -clock_pins]
    set removed 0
    set stuck {}
    for {set round 0} {$round < $rounds} {incr round} {
        set latest ""
        set latest_arrival 0.0
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival > $latest_arrival && ![dict exists $stuck $pin]} {
                set latest $pin
                set latest_arrival $arrival
            }
        }
        if {$latest_arrival <= $target} {
            break
        }
        set chosen ""
        foreach name [clock_path_delay_buffers $latest] {
            set inst [$block findInst $name]
            set input_pins [llength [[[$inst findITerm A] getNet] getITerms]]
            if {$input_pins != 2} {
                set output_loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
                if {!$shared || $input_pins - 2 + $output_loads > 8} {
                    continue
                }
            }
            if {[earliest_sink_arrival $inst] - 0.12 >= $target - $window} {
                set chosen $name
                break
            }
        }
        if {$chosen eq ""} {
            dict set stuck $latest 1
            continue
        }
        remove_buffers $chosen
        incr removed
    }
    puts [format "latency trim: %d delay buffers removed, %d sinks left above %.2f ns" $removed \
        [dict size $stuck] $target]
}

# register tree delay
# The free registers and the SRAMs arrive about 0.4 ns before the gated registers on average. Buffers are
# put in front of the register tree's root, after the divider gate's tap, to move them into the window.
proc delay_register_tree {stages} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set root [$block findInst clkbuf_0_clk_core_regs]
    set input [$root findITerm A]
    set net [$input getNet]
    lassign [$root getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set inst [odb::dbInst_create $block $master clkbuf_regs_delay_$stage]
        $inst setLocation [expr {$x - 8000 * ($stages - $stage)}] $y
        $inst setPlacementStatus PLACED
        set next [odb::dbNet_create $block clknet_regs_delay_$stage]
        $next setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $next
        set net $next
    }
    $input disconnect
    $input connect $net
}

# control clock depth
# The tree builder pads clk_ctrl's 99 registers with a chain of delay buffers, balanced against the
# latest clk_core branches, and after extraction they were the latest sinks of the block (2.476 ns
# against a clk_core median of 2.084 ns). Buffers of that chain are removed while clk_ctrl's latest
# register arrives after the given share of the clk_core registers.
proc trim_ctrl_latency {share} {
    set block [ord::get_db_block]
    set core_arrivals {}
    set ctrl_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        if {$clocks eq "clk_core"} {
            lappend core_arrivals $arrival
        } elseif {$clocks eq "clk_ctrl"} {
            lappend ctrl_pins $pin
        }
    }
    set core_arrivals [lsort -real $core_arrivals]
    set count [llength $core_arrivals]
    set high [lindex $core_arrivals [expr {int($count * $share)}]]
    set low [lindex $core_arrivals [expr {$count / 10}]]

    set removed 0
    for {set round 0} {$round < 20} {incr round} {
        set latest ""
        set latest_arrival 0.0
        foreach pin $ctrl_pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival > $latest_arrival} {
                set latest $pin
                set latest_arrival $arrival
            }
        }
        if {$latest_arrival <= $high} {
            break
        }
        set chosen ""
        foreach name [clock_path_delay_buffers $latest] {
            set inst [$block findInst $name]
            if {[llength [[[$inst findITerm A] getNet] getITerms]] == 2 &&
                [earliest_sink_arrival $inst] - 0.12 >= $low} {
                set chosen $name
                break
            }
        }
        if {$chosen eq ""} {
            break
        }
        remove_buffers $chosen
        incr removed
    }
    puts [format "control clock: %d delay buffers removed, latest register %.3f ns, clk_core from %.3f to %.3f ns" \
        $removed $latest_arrival $low $high]
    return $removed
}
