# spare reconnection on the routed database
read_db $::env(METAL_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
source $::env(METAL_EDITS)

# spare diodes for the nets that an earlier round left over an antenna ratio
set ::eco_diodes {}
if {[info exists ::env(METAL_DIODES)] && [file size $::env(METAL_DIODES)] > 0} {
    source $::env(METAL_DIODES)
}

# the listed nets lose their wires, for the router to lay them out again
set listed {}
set channel [open $::env(METAL_NETS)]
foreach name [split [string trim [read $channel]] \n] {
    lappend listed $name
}
close $channel
if {[lsort $listed] ne [lsort [lmap name $::eco_rerouted {string map {\\ {}} $name}]]} {
    error "eco: the net list differs from the edits' own list"
}

# held nets that the router found in the changed nets' way are laid out again too
set neighbours {}
if {[info exists ::env(METAL_NEIGHBOURS)] && [file exists $::env(METAL_NEIGHBOURS)]} {
    set channel [open $::env(METAL_NEIGHBOURS)]
    set neighbours [split [string trim [read $channel]] \n]
    close $channel
}

# wiring from Via4 up is signed off as it stands
# A changed net that has some loses it, since the change is routed below Metal5, and is listed for the
# sign-off configuration's exceptions. A held net that has some is never laid out again.
proc upper_wiring {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_SHORT ||
            $opcode == $::odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] >= 5} {
            return 1
        }
    }
    return 0
}

set stripped 0
set routed {}
set upper {}
set changed [llength $::eco_rerouted]
foreach name [concat $::eco_rerouted $neighbours] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[upper_wiring $wire]} {
            if {[llength $routed] >= $changed} {
                error "eco: held net [$net getName] has wiring on Metal5 and cannot be laid out again"
            }
            lappend upper [string map {\\ {}} [$net getName]]
        }
        odb::dbWire_destroy $wire
        incr stripped
    }
    lappend routed [$net getName]
}
set channel [open $::env(METAL_UPPER) w]
puts -nonewline $channel [join [lsort $upper] \n]
close $channel
set channel [open $::env(METAL_ROUTED) w]
puts $channel [join [lmap name $routed {string map {\\ {}} $name}] \n]
close $channel

# no cell may come or go
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the edits changed the cell count from $cells_before to [llength [$block getInsts]]"
}
puts "eco: [llength $::eco_diodes] spare diodes attached"
puts "eco: [llength $::eco_rerouted] changed nets and [llength $neighbours] held nets to route, $stripped of them had wires,\
    [llength $::eco_emptied] tie nets dropped"
write_db $::env(METAL_PATCHED)
