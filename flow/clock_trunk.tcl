# clock port and trunk
# The port's driver (a buf_4 in the SDC) took 0.48 ns to charge the tree's first two nets at the slow
# corner. A buf_16 beside the pin now takes the port's only load and drives the trunk.

proc buffer_clock_port {} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk_core]
    set port_net [$port getNet]
    set core [$block getCoreArea]
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_port]
    $buffer setLocation [expr {[$core xMin] + 2000}] $y
    $buffer setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block clk_core_trunk]
    $trunk setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $trunk
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $trunk
}

# trunk repeaters
# The tree builder repeats a long trunk by its placement estimate, which knows nothing of the trunk rule. On
# the wide Metal4 and Metal5 trunk of the extracted layout the port buffer drives the whole length, so the
# repeaters between the port buffer and the tree's first level only add their own delay.
proc remove_trunk_repeaters {} {
    set block [ord::get_db_block]
    set port_buffer [$block findInst clkbuf_port]
    set removed {}
    while {1} {
        set net [[$port_buffer findITerm X] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match wire* [[lindex $loads 0] getName]]} {
            break
        }
        set repeater [lindex $loads 0]
        lappend removed [$repeater getName]
        remove_buffers [$repeater getName]
    }
    puts "trunk repeaters removed: [llength $removed] ([join $removed {, }])"
}

# trunk rule
# The trunk and the ungated tree's upper levels (nets that feed only clock buffers and gates) get twice
# the width and spacing, to cut their resistance and coupling. The tree builder's own rules on the gated branches' roots
# are taken off: beside the SRAMs' pin edges they left 23 global-route overflows.
proc apply_trunk_rule {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        create_ndr -name clock_trunk \
            -width {Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
            -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
        set rule [$block findNonDefaultRule clock_trunk]
    }

    set nets [list [[$block findBTerm clk_core] getNet]]
    set count 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set outputs {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend outputs $output
                }
            } elseif {![string match sg13g2_slgcp_* [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            continue
        }
        $net setNonDefaultRule $rule
        incr count
        lappend nets {*}$outputs
    }
    puts "trunk rule on $count clock nets"
}
