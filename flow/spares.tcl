# spare cells
# Clusters of spare gates and scan flip-flops over the units that a later metal-only change is likely to
# touch, at the centres of each unit's registers after global placement. Gate inputs are tied low through
# a tie cell each, gates and ties are dont_touch. The flip-flops are left free, since the tree builder
# stops at a dont_touch sink: they take their domain's clock and reset now, join the scan chains by
# location, and keep D tied low until a change uses them.
# global_connect skips dont_touch cells, so the supplies are joined before the cells are marked.

source flow/setup.tcl
set block [ord::get_db_block]
set row_height 3.78

proc spare_registers {prefixes} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && [name_starts $inst $prefixes]} {
            set box [$inst getBBox]
            lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return $points
}

# k-means with seeds spread along the longer side, so that every run gives the same centres
proc spare_centres {points count} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {(2 * $index + 1) * [llength $sorted] / (2 * $count)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set centres [lmap sum $sums centre $centres {
            lassign $sum sx sy n
            expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}
        }]
    }
    return $centres
}

# the farthest of the points from its nearest centre
proc spare_reach {points centres} {
    set reach 0.0
    foreach point $points {
        lassign $point x y
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set reach [expr {max($reach, $nearest)}]
    }
    return $reach
}

proc spare_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# clock and reset of each domain, found from the divider's gate and the reset synchronizer
set domain_clock(core) [[$block findBTerm clk_core] getNet]
set domain_reset(core) [$block findNet core_reset_n]
foreach inst [$block getInsts] {
    if {[name_starts $inst u_clock_divider.] && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set domain_clock(ctrl) [[$inst findITerm GCLK] getNet]
    }
}
set domain_reset(ctrl) [$block findNet bus_reset_n]
foreach domain {core ctrl} {
    if {![info exists domain_clock($domain)] || $domain_clock($domain) eq "NULL" || $domain_reset($domain) eq "NULL"} {
        error "spares: no clock or reset net for the $domain domain"
    }
}

# cluster centres
# The planned counts are minimums. k-means places each unit's centres by the mean distance, so where a
# register of some unit lies beyond the reach of every cluster, the unit with the farthest register takes
# one more cluster, until all are within reach.
set unit_points {}
set unit_counts {}
set unit_centres {}
foreach {label prefixes count domain} $::spare_units {
    set points [spare_registers $prefixes]
    if {[llength $points] < $count} {
        error "spares: $label has [llength $points] registers for $count clusters"
    }
    dict set unit_points $label $points
    dict set unit_counts $label $count
    dict set unit_centres $label [spare_centres $points $count]
}
for {set added 0} {$added <= $::spare_extra} {incr added} {
    set all [concat {*}[dict values $unit_centres]]
    set worst ""
    set worst_reach 0.0
    dict for {label points} $unit_points {
        set unit_reach [spare_reach $points $all]
        if {$unit_reach > $worst_reach} {
            set worst $label
            set worst_reach $unit_reach
        }
    }
    if {$worst_reach <= $::spare_reach || $added == $::spare_extra} {
        break
    }
    dict incr unit_counts $worst
    dict set unit_centres $worst [spare_centres [dict get $unit_points $worst] [dict get $unit_counts $worst]]
    puts [format "spares: %s takes cluster %d, a register %.1f um from every cluster" $worst \
        [dict get $unit_counts $worst] $worst_reach]
}

# clusters
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set core [$block getCoreArea]
set cluster_file [open $::env(RESULTS_DIR)/spare_clusters.txt w]
set centres {}
set created 0
set area 0.0
set spare_insts {}
set untouchable {}
foreach {label prefixes count domain} $::spare_units {
    set index 0
    foreach centre [dict get $unit_centres $label] {
        set cluster ${label}_$index
        lassign $centre cx cy
        lappend centres [list $cx $cy $label]
        puts $cluster_file [format "%s %s %.2f %.2f" $cluster $domain $cx $cy]

        # cells in a block of four rows around the centre, for the legalizer to settle
        set cells {}
        foreach {master number} $::spare_gates {
            for {set n 0} {$n < $number} {incr n} {
                lappend cells [list $master gate $n]
            }
        }
        for {set n 0} {$n < $::spare_flops} {incr n} {
            lappend cells [list sg13g2_sdfrbpq_1 flop $n]
        }
        set offsets {0.0 0.0 0.0 0.0}
        set row 0
        foreach cell $cells {
            lassign $cell master_name kind n
            set master [[ord::get_db] findMaster $master_name]
            set kind_name [string map {sg13g2_ {}} $master_name]
            set name spare_${cluster}_${kind_name}_$n
            set inst [odb::dbInst_create $block $master $name]
            set x [expr {$cx - 20.0 + [lindex $offsets $row]}]
            set y [expr {$cy + ($row - 2) * $row_height}]
            set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]] - 20.0)}]
            set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]] - $row_height)}]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
            lset offsets $row [expr {[lindex $offsets $row] + [microns [$master getWidth]] + 1.0}]
            set row [expr {($row + 1) % 4}]
            set area [expr {$area + [master_area $master]}]
            incr created

            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            $tie setLocation [ord::microns_to_dbu [expr {$x + [microns [$master getWidth]]}]] \
                [ord::microns_to_dbu $y]
            $tie setPlacementStatus PLACED
            lappend spare_insts $tie
            set area [expr {$area + [master_area $tie_master]}]
            incr created
            set low [spare_net ${name}_low]
            [$tie findITerm L_LO] connect $low
            lappend untouchable $tie

            if {$kind eq "flop"} {
                [$inst findITerm D] connect $low
                [$inst findITerm CLK] connect $domain_clock($domain)
                [$inst findITerm RESET_B] connect $domain_reset($domain)
                [$inst findITerm Q] connect [spare_net ${name}_q]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend untouchable $inst
        }
        incr index
    }
}
close $cluster_file

# supplies, then the marks
global_connect
foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spares: [$inst getName] has [[$iterm getMTerm] getName] on no net"
        }
    }
}
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

# reach from every register of the listed units to its nearest cluster
set reach 0.0
set farthest ""
foreach {label prefixes count domain} $::spare_units {
    set unit_reach 0.0
    foreach point [spare_registers $prefixes] {
        lassign $point x y
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set unit_reach [expr {max($unit_reach, $nearest)}]
    }
    puts [format "spares: %s reach %.1f um" $label $unit_reach]
    if {$unit_reach > $reach} {
        set reach $unit_reach
        set farthest $label
    }
}
foreach {label prefixes} $::spare_outside {
    set unit_reach 0.0
    foreach point [spare_registers $prefixes] {
        lassign $point x y
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set unit_reach [expr {max($unit_reach, $nearest)}]
    }
    puts [format "spares: %s reach %.1f um, outside the rule" $label $unit_reach]
}
puts [format "spares: %d clusters, %d cells, %.0f um2, farthest register %.1f um from a cluster (%s)" \
    [llength $centres] $created $area $reach $farthest]
if {$reach > $::spare_reach} {
    error [format "spares: a register of %s lies %.1f um from its nearest cluster, over %.1f um" \
        $farthest $reach $::spare_reach]
}
