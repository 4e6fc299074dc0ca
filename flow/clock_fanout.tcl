# clock fanout
# The tree builder leaves some roots of gated branches with 16 loads, above the kit's limit of 8. Each such
# buffer is cloned on its own input net and its loads are split by place, so no level is added.

proc split_clock_fanout {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set items {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend items [list $x $y $iterm]
            }
        }
        if {[llength $items] <= 8} {
            continue
        }
        set groups [reset_groups $items]
        set input [[$inst findITerm A] getNet]
        foreach group [lrange $groups 1 end] {
            set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$count]
            set net [odb::dbNet_create $block [$output getName]_split_$count]
            $net setSigType CLOCK
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            [$clone findITerm A] connect $input
            [$clone findITerm X] connect $net
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr count
        }
    }
    puts "clock fanout: $count buffers cloned"
}
