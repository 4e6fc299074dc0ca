# divider gate at the trunk's end
# The tree builder pads the divider gate's clock with a chain of delay buffers and leaves the gate by the
# bus slave. The chain is removed, the gate is moved beside the root of the register tree and fed from
# the same net, and its output is carried north to the bus slave's tree by repeaters.

proc clock_repeaters {from_net to_net from_x from_y to_x to_y prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {max(1, int(ceil($length / 250000.0)))}]
    set net $from_net
    for {set step 0} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set inst [odb::dbInst_create $block $master ${prefix}_$step]
        $inst setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
            [expr {int($from_y + $fraction * ($to_y - $from_y))}]
        $inst setPlacementStatus PLACED
        if {$step == $steps - 1} {
            set next $to_net
        } else {
            set next [odb::dbNet_create $block ${prefix}_net_$step]
            $next setSigType CLOCK
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $next
        set net $next
    }
}

proc place_divider_gate {} {
    set block [ord::get_db_block]
    set gate [$block findInst u_clock_divider.u_gate.u_cell]
    lassign [$gate getLocation] old_x old_y

    # delay chain in front of the gate
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
            break
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        lappend chain [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }

    # trunk end: the net into the register tree's root
    set root [$block findInst clkbuf_0_clk_core_regs]
    set trunk_end [[$root findITerm A] getNet]
    lassign [$root getLocation] root_x root_y
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $trunk_end
    $gate setLocation $root_x [expr {$root_y + 3780}]

    # gate output to the bus slave's tree
    set output [[$gate findITerm GCLK] getNet]
    set gate_net [odb::dbNet_create $block clk_ctrl_gate]
    $gate_net setSigType CLOCK
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gate_net
    clock_repeaters $gate_net $output $root_x [expr {$root_y + 3780}] $old_x $old_y clkbuf_ctrl_trunk
    puts "divider gate: removed [llength $chain] delay buffers, fed from [$trunk_end getName]"
}
