# core reset tree
# Placement buffers the core reset only for fanout, with chains of small buffers that arrive late at the
# channel bank. The tree is rebuilt here like a clock without balance: groups of at most 8 loads by
# bisection, a buffer at each group's centre, and repeaters on the long wires from the reset control.

proc reset_groups {items} {
    if {[llength $items] <= 8} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set groups [expr {([llength $items] + 7) / 8}]
    set cut [expr {8 * (($groups + 1) / 2)}]
    return [concat [reset_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
        [reset_groups [lrange $sorted $cut end]]]
}

proc reset_buffer {cell name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    return [list $inst $net]
}

proc build_reset_tree {root_name prefix} {
    set block [ord::get_db_block]
    set root [$block findNet $root_name]
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }

    # placement buffers
    set buffers {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            set root [$iterm getNet]
        }
    }

    # loads
    set items {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend items [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
    }
    set load_count [llength $items]

    # levels from the leaves up
    set cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set level 0
    set count 0
    while {[llength $items] > 8} {
        set cell [lindex $cells [expr {min($level, 2)}]]
        set next {}
        foreach group [reset_groups $items] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            lassign [reset_buffer $cell ${prefix}_${level}_$count $x $y] inst net
            incr count
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend next [list $x $y [$inst findITerm A]]
        }
        set items $next
        incr level
    }

    # root buffer beside the driver, repeaters every 300 um to each top buffer
    lassign [$driver getLocation] driver_x driver_y
    set driver_x [microns $driver_x]
    set driver_y [microns $driver_y]
    lassign [reset_buffer sg13g2_buf_16 ${prefix}_root $driver_x $driver_y] root_inst root_net
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
    }
    [$root_inst findITerm A] connect $root
    set spacing 300.0
    set repeater 0
    foreach item $items {
        lassign $item x y iterm
        set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set steps [expr {int(ceil($length / $spacing))}]
        set net $root_net
        for {set step 1} {$step < $steps} {incr step} {
            set fraction [expr {double($step) / $steps}]
            lassign [reset_buffer sg13g2_buf_16 ${prefix}_repeater_$repeater \
                [expr {$driver_x + $fraction * ($x - $driver_x)}] \
                [expr {$driver_y + $fraction * ($y - $driver_y)}]] inst next_net
            incr repeater
            [$inst findITerm A] connect $net
            set net $next_net
        }
        $iterm connect $net
    }
    puts "reset tree $root_name: removed [llength $buffers] buffers, $load_count loads, $level levels,\
        $count tree buffers, $repeater repeaters"
}

build_reset_tree core_reset_n core_reset_tree
