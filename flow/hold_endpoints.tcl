# hold delay at the endpoint
# The resizer's hold repair delays the first driver on a path whose loads miss hold, and judges the setup
# cost by the best setup slack among those loads. A register output that feeds a short clear path and a
# long accumulate path thus got a 0.8 ns delay cell ahead of both (hold17217 on channel 6's add_prompt,
# worst setup path of run release-1). An endpoint with setup slack to spare gets its delay cell in front of
# its own pin first, so the resizer is left only the endpoints that cannot take one. An output port's delay
# goes in front of its buffer.
proc delay_hold_endpoints {hold_target setup_floor prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set delay_cell sg13g2_dlygate4sd3_1
    set total 0
    for {set round 1} {$round <= 6} {incr round} {
        set mended 0
        set kept 0

        # the pins are taken first, since the paths do not outlive a change of the netlist
        set ends [lmap path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                                     -endpoint_path_count 1 -slack_max $hold_target] {$path_end pin}]
        set pins {}
        foreach pin $ends {
            if {[get_property $pin slack_max] < $setup_floor} {
                incr kept
                continue
            }

            # an output port takes its delay in front of its own buffer
            if {[sta::sta_to_db_pin $pin] eq "NULL"} {
                set port [[ord::get_db_block] findBTerm [get_full_name $pin]]
                set pin NULL
                if {$port ne "NULL"} {
                    foreach iterm [[$port getNet] getITerms] {
                        if {[$iterm isOutputSignal] && [string match port_buffer_* [[$iterm getInst] getName]]} {
                            set pin [get_pins [[$iterm getInst] getName]/A]
                        }
                    }
                }
                if {$pin eq "NULL"} {
                    continue
                }
            }
            lappend pins $pin
        }

        # a port buffer is dont_touch against the repairs, and is released for its own insertion only
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr mended
            insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
                -buffer_name ${prefix}_${round}_$mended -net_name ${prefix}_net_${round}_$mended
            $inst setDoNotTouch $held
        }
        puts "hold endpoints: round $round, $mended given a delay cell, $kept with less than $setup_floor ns of setup slack"
        incr total $mended
        if {$mended == 0} {
            break
        }
    }
    return $total
}
