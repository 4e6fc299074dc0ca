# SRAM clock pins
# The tree builder puts macros on a tree of their own and pads the register tree with delay buffers to
# match it. The SRAM clock pins are therefore taken off clk_core before the tree is built and hung on a new
# buffer beside each macro afterwards, fed from the net above the nearest leaf buffer, so that they arrive
# with their registers.

proc detach_macro_clocks {} {
    set ::macro_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match *_CLK [[$iterm getMTerm] getName]]} {
                lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
                $iterm disconnect
            }
        }
    }
}

# whether the net hangs on clk_core through buffers only
proc ungated_clock_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc attach_macro_clocks {} {
    set block [ord::get_db_block]

    # leaf buffers: clock buffers that drive register clock pins
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach iterm [$output getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_*gcp* [$master getName]]
                    && [ungated_clock_net $output]} {
                lappend leaves $inst
                break
            }
        }
    }

    set count 0
    foreach macro [lsort -unique [lmap pin $::macro_clock_pins {lindex $pin 0}]] {
        set inst [$block findInst $macro]
        set pins [lmap pin $::macro_clock_pins {expr {[lindex $pin 0] eq $macro ? [lindex $pin 1] : [continue]}}]
        set box [[$inst findITerm [lindex $pins 0]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # nearest leaf whose feeding net has room for one more load
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            set parent [[$leaf findITerm A] getNet]
            if {[llength [$parent getITerms]] > 8} {
                continue
            }
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set parent [[$best findITerm A] getNet]

        # outside the macro on its pin edge
        set outline [$inst getBBox]
        set side [expr {$y > ([$outline yMin] + [$outline yMax]) / 2 ? 8000 : -8000}]
        set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$count]
        $buffer setLocation $x [expr {$y + $side}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_macro_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $net
        foreach pin $pins {
            [$inst findITerm $pin] connect $net
        }
        puts "macro clock $macro ([join $pins {, }]) on [$parent getName] beside [$best getName],\
            [expr {$best_distance / 1000.0}] um away"
        incr count
    }
}
