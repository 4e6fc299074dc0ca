# core reset and scan enable trees
# Placement buffers these nets only for fanout, with chains of small buffers that arrive late at the far
# loads (scan_en passed about 50 buffers to its last load). Each tree is rebuilt here like a clock without
# balance: groups of at most 8 loads by bisection, a buffer at each group's centre, and repeaters on the
# long wires from the driver.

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

# placement buffers below a net, and the loads behind them
proc fanout_buffers {root} {
    set buffers {}
    set loads {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $buffers $loads]
}

# tree from a driver at (driver_x, driver_y) on root_net to the loads
proc build_tree {root_net driver_x driver_y loads prefix} {
    set items {}
    foreach iterm $loads {
        set box [$iterm getBBox]
        lappend items [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
        $iterm disconnect
    }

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
                [lindex $item 2] connect $net
            }
            lappend next [list $x $y [$inst findITerm A]]
        }
        set items $next
        incr level
    }

    # root buffer beside the driver, repeaters every 300 um to each top buffer
    lassign [reset_buffer sg13g2_buf_16 ${prefix}_root $driver_x $driver_y] root_inst tree_net
    [$root_inst findITerm A] connect $root_net
    set spacing 300.0
    set repeater 0
    foreach item $items {
        lassign $item x y iterm
        set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set steps [expr {int(ceil($length / $spacing))}]
        set net $tree_net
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
    return "$level levels, $count tree buffers, $repeater repeaters"
}

# tree of a register's output net
proc build_reset_tree {root_name prefix} {
    set block [ord::get_db_block]
    set root [$block findNet $root_name]
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }

    lassign [fanout_buffers $root] buffers
    if {[llength $buffers]} {
        remove_buffers {*}[lmap inst $buffers {$inst getName}]
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            set root [$iterm getNet]
        }
    }
    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }

    lassign [$driver getLocation] driver_x driver_y
    set summary [build_tree $root [microns $driver_x] [microns $driver_y] $loads $prefix]
    puts "reset tree $root_name: removed [llength $buffers] buffers, [llength $loads] loads, $summary"
}

# tree of an input port, rooted beside its pin
# The port's own buffer and the placement buffers are deleted with their nets, since every load moves to
# the new tree.
proc build_port_tree {port_name prefix} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port_name] getNet]
    lassign [fanout_buffers $root] buffers loads
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
    }

    set pin [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [microns [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]]
    set y [microns [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]]
    set summary [build_tree $root $x $y $loads $prefix]
    puts "port tree $port_name: removed [llength $buffers] buffers, [llength $loads] loads, $summary"
}

build_reset_tree core_reset_n core_reset_tree
build_port_tree scan_en scan_enable_tree
