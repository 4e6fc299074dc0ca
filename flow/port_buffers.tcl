# output port buffers
# Each output that switches is driven by a buffer beside its pin, sized for the chip's load on its edge.
# The hold repairs put delay cells in front of the ports, so the buffer goes in after them, and its net to
# the pin is kept from later repairs (dont_touch), which then add any hold delay ahead of it.
proc buffer_output_ports {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set count 0
    set placed {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "output [$bterm getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master] || [string match port_buffer_* [$driver getName]]} {
            continue
        }

        # north-edge ports drive the chip's bus to the processor
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set cell [expr {[$pin yMax] >= [$die yMax] ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]

        set name [string map {[ _ ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_buffer_$name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $block port_buffer_net_$name]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        lappend placed $buffer $net
        incr count
    }

    # global_connect skips dont_touch cells (ODB-0383), so the supplies are joined first
    global_connect
    foreach {buffer net} $placed {
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
    }
    puts "output ports: $count buffers placed beside their pins"
}
