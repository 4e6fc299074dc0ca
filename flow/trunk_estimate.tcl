# trunk wires at their width
# estimate_parasitics gives every clock net setRC.tcl's clock wire, whatever its non-default rule. These
# procedures replace its models on the nets that carry a rule, and run after it.

# route estimate
# Each pin joins the nearest point of the tree so far, and keeps its place in the list as its node.
proc trunk_route {points} {
    set count [llength $points]
    set tree [dict create 0 [list {*}[lindex $points 0] -1]]
    set next $count
    set pending {}
    for {set pin 1} {$pin < $count} {incr pin} {
        lappend pending $pin
    }
    while {[llength $pending]} {
        set best {}
        foreach pin $pending {
            lassign [lindex $points $pin] x y
            dict for {node entry} $tree {
                lassign $entry node_x node_y parent
                set near_x $node_x
                set near_y $node_y
                if {$parent >= 0} {
                    lassign [dict get $tree $parent] parent_x parent_y
                    set near_x [expr {min(max($x, min($node_x, $parent_x)), max($node_x, $parent_x))}]
                    set near_y [expr {min(max($y, min($node_y, $parent_y)), max($node_y, $parent_y))}]
                }
                set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $pin $node $near_x $near_y]
                }
            }
        }
        lassign $best distance pin node near_x near_y
        set pending [lsearch -all -inline -not -exact $pending $pin]

        # branch point, corner and pin
        lassign [dict get $tree $node] node_x node_y parent
        set attach $node
        if {$near_x != $node_x || $near_y != $node_y} {
            set attach $next
            dict set tree $next [list $near_x $near_y $parent]
            dict set tree $node [list $node_x $node_y $next]
            incr next
        }
        lassign [lindex $points $pin] x y
        if {$x != $near_x && $y != $near_y} {
            dict set tree $next [list $x $near_y $attach]
            set attach $next
            incr next
        }
        dict set tree $pin [list $x $y $attach]
    }
    return $tree
}

# pi model and Elmore delays
proc trunk_wire_model {points loads horizontal vertical} {
    set tree [trunk_route $points]

    # wire sections of 20 um
    # One pi section for a whole branch, as estimate_parasitics builds it, puts all of a long wire's
    # resistance between the driver and the far capacitance.
    set next [dict size $tree]
    dict for {node entry} $tree {
        lassign $entry x y parent
        if {$parent < 0} {
            continue
        }
        lassign [dict get $tree $parent] parent_x parent_y
        set sections [expr {int(ceil((abs($x - $parent_x) + abs($y - $parent_y)) / 20.0))}]
        for {set i 1} {$i < $sections} {incr i} {
            set fraction [expr {double($i) / $sections}]
            dict set tree $next [list [expr {$parent_x + ($x - $parent_x) * $fraction}] \
                [expr {$parent_y + ($y - $parent_y) * $fraction}] $parent]
            set parent $next
            incr next
        }
        dict set tree $node [list $x $y $parent]
    }

    # node capacitance and branch resistance
    set children [dict create]
    dict for {node entry} $tree {
        dict set capacitance $node 0.0
        dict set resistance $node 0.0
        dict lappend children [lindex $entry 2] $node
    }
    dict for {pin load} $loads {
        dict set capacitance $pin $load
    }
    dict for {node entry} $tree {
        lassign $entry x y parent
        if {$parent < 0} {
            continue
        }
        lassign [dict get $tree $parent] parent_x parent_y
        set unit $vertical
        if {$y == $parent_y} {
            set unit $horizontal
        }
        lassign $unit unit_resistance unit_capacitance
        set length [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
        set half [expr {$unit_capacitance * $length / 2}]
        dict set resistance $node [expr {$unit_resistance * $length}]
        dict set capacitance $node [expr {[dict get $capacitance $node] + $half}]
        dict set capacitance $parent [expr {[dict get $capacitance $parent] + $half}]
    }

    # nodes from the driver down
    set order {0}
    for {set i 0} {$i < [llength $order]} {incr i} {
        if {[dict exists $children [lindex $order $i]]} {
            lappend order {*}[dict get $children [lindex $order $i]]
        }
    }
    set branches [lrange $order 1 end]

    # admittance moments
    set below $capacitance
    foreach node [lreverse $branches] {
        set parent [lindex [dict get $tree $node] 2]
        dict set below $parent [expr {[dict get $below $parent] + [dict get $below $node]}]
    }
    dict set delay 0 0.0
    foreach node $branches {
        set parent [lindex [dict get $tree $node] 2]
        dict set delay $node [expr {[dict get $delay $parent] + [dict get $resistance $node] * [dict get $below $node]}]
    }
    set weighted [dict map {node value} $capacitance {expr {$value * [dict get $delay $node]}}]
    foreach node [lreverse $branches] {
        set parent [lindex [dict get $tree $node] 2]
        dict set weighted $parent [expr {[dict get $weighted $parent] + [dict get $weighted $node]}]
    }
    dict set moment 0 0.0
    foreach node $branches {
        set parent [lindex [dict get $tree $node] 2]
        dict set moment $node [expr {[dict get $moment $parent] + [dict get $resistance $node] * [dict get $weighted $node]}]
    }
    set y1 0.0
    set y2 0.0
    set y3 0.0
    dict for {node value} $capacitance {
        set y1 [expr {$y1 + $value}]
        set y2 [expr {$y2 - $value * [dict get $delay $node]}]
        set y3 [expr {$y3 + $value * [dict get $moment $node]}]
    }

    # near capacitance, resistance, far capacitance, delays
    set far [expr {$y3 > 0 ? $y2 * $y2 / $y3 : 0.0}]
    set pi_resistance [expr {$y3 > 0 ? -$y3 * $y3 / ($y2 * $y2 * $y2) : 0.0}]
    set delays [lmap pin [dict keys $loads] {dict get $delay $pin}]
    return [list [expr {$y1 - $far}] $pi_resistance $far $delays]
}

# models on one net
# horizontal and vertical hold the wire's kohm and pF per um, so the delays come out in ns.
proc trunk_net_parasitics {net horizontal vertical} {
    # driver and load pins
    set driver {}
    set pins {}
    set loads {}
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            set driver [sta::find_pin [get_full_name $port]]
        }
    }
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            dict set loads [expr {[llength $pins] + 1}] \
                [get_property [get_lib_pins $master/[get_property $pin lib_pin_name]] capacitance]
            lappend pins $pin
        }
    }
    if {$driver eq "" || ![llength $pins]} {
        return 0
    }

    # pin locations in um
    set points {}
    foreach pin [list $driver {*}$pins] {
        lappend points [lmap meters [sta::pin_location $pin] {expr {$meters * 1e6}}]
    }
    lassign [trunk_wire_model $points $loads $horizontal $vertical] near pi_resistance far delays
    sta::set_pi_model $driver $near $pi_resistance $far
    foreach pin $pins delay $delays {
        sta::set_elmore $driver $pin $delay
    }
    return 1
}

# every net with a rule
# The clock layers' sheet resistance (ohm), area capacitance (pF/um2) and edge capacitance (pF/um) are
# the technology LEF's, typed in because the flow's databases hold setRC.tcl's values in those fields.
proc estimate_trunk_parasitics {} {
    set layers {
        horizontal {Metal5 0.103 7.13e-6 4.37e-5}
        vertical {Metal4 0.103 8.94e-6 4.50e-5}
    }
    set tech [ord::get_db_tech]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            continue
        }

        # wire at the rule's width
        foreach {direction entry} $layers {
            lassign $entry name sheet area edge
            set layer [$tech findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            set width [$layer getWidth]
            if {$layer_rule ne "NULL"} {
                set width [$layer_rule getWidth]
            }
            set width [ord::dbu_to_microns $width]
            set $direction [list [expr {$sheet / $width / 1000.0}] [expr {$area * $width + 2 * $edge}]]
        }
        incr count [trunk_net_parasitics [get_nets [$net getName]] $horizontal $vertical]
    }

    # The models are timed incrementally from each driver, which leaves clk_ctrl's source latency at its
    # old value wherever the block was timed since estimate_parasitics. A full update avoids that.
    sta::delays_invalid
    return $count
}
