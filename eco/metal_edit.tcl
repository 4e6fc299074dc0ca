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

# held nets over a spare's new pins
# A spare's inputs were tied and its output free, so the flow's router laid other nets over its pins. A wire on
# Metal1 or Metal2, or a Via1, within METAL_CLEARANCE um of a pin that the change joins to a net blocks the
# pin's access from above: such a net is laid out again from the first round, unless it reaches Metal5.
proc pin_windows {names margin} {
    set block [ord::get_db_block]
    set windows {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        foreach iterm [$net getITerms] {
            if {![string match spare_* [[$iterm getInst] getName]]} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lappend windows [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
                    [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
            }
        }
    }
    return $windows
}

proc blocks_pins {wire windows} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[[$via getBottomLayer] getRoutingLevel] > 1} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getRoutingLevel] > 2} {
                continue
            }
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            foreach window $windows {
                lassign $window u1 v1 u2 v2
                if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

set clearance [expr {[info exists ::env(METAL_CLEARANCE)] ? $::env(METAL_CLEARANCE) : 0}]
set over_pins {}
set kept_over_pins 0
if {$clearance > 0} {
    set windows [pin_windows $::eco_rerouted [expr {round($clearance * [$block getDbUnitsPerMicron])}]]
    set skip {}
    foreach name [concat $::eco_rerouted $neighbours] {
        dict set skip [string map {\\ {}} $name] 1
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [string map {\\ {}} [$net getName]]]} {
            continue
        }
        if {[blocks_pins [$net getWire] $windows]} {
            if {[upper_wiring [$net getWire]]} {
                incr kept_over_pins
            } else {
                lappend over_pins [$net getName]
            }
        }
    }
    puts "eco: [llength $windows] spare pin shapes joined, [llength $over_pins] held nets over them laid out again,\
        $kept_over_pins kept for their Metal5 wiring"
    set neighbours [concat $neighbours $over_pins]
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
    [llength $::eco_emptied] tie nets emptied"
write_db $::env(METAL_PATCHED)
