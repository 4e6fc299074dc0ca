set threads [expr {[info exists ::env(METAL_THREADS)] ? $::env(METAL_THREADS) : 4}]
set min_layer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "Metal2"}]
set max_layer [expr {[info exists ::env(METAL_MAX_LAYER)] ? $::env(METAL_MAX_LAYER) : "Metal4"}]
set out $::env(METAL_OUT)
file mkdir $out

# patched design
# It is kept in a database of its own and gets only the new wires, so that 6_1_fill.odb keeps every attribute
# of the .odb. The routers work on a copy in the session's database.
set design [odb::dbDatabase_create]
odb::read_db $design $::env(METAL_ODB)
set design_block [[$design getChip] getBlock]

# changed nets
set changed {}
set channel [open $::env(METAL_NETS)]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set net [$design_block findNet $name]
    if {$net eq "NULL"} {
        set net [$design_block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "metal: $name is not in the design"
    }
    set name [$net getName]
    if {[info exists listed($name)]} {
        continue
    }
    if {[$net isSpecial]} {
        error "metal: $name is a special net, which a metal-only change does not route"
    }
    lappend changed $name
    set listed($name) 1
}
close $channel
puts "metal: [llength $changed] nets to route"

odb::write_def $design_block $out/metal_input.def

# routing copy
# The copy is read from the DEF, because read_db would bring the flow's guides, which reach Metal5 and stop
# the detailed router (DRT-0155). Its technology and cells are the design's own, taken without the block.
# Their pin access data point into that block and crashed the router, so they are cleared first.
set library [odb::dbDatabase_create]
odb::read_db $library $::env(METAL_ODB)
set patterns 0
foreach inst [[[$library getChip] getBlock] getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
}
foreach lib [$library getLibs] {
    foreach master [$lib getMasters] {
        for {set index 0} {$index < $patterns} {incr index} {
            $master clearPinAccess $index
        }
    }
}
odb::dbChip_destroy [$library getChip]
odb::write_db $library $out/metal_library.odb
odb::dbDatabase_destroy $library
read_db $out/metal_library.odb
read_def $out/metal_input.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# wires as lists: {layer x1 y1 x2 y2} for segments and patches, {via name x y} for vias
# The path iterator leaves out patches (RECT), so they are found with the decoder, at the last point on the
# current layer. Their offsets are read from the wire's data, since the decoder's getRect has no Tcl form.
proc wire_shapes {wire} {
    set shapes {}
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
                set point [odb::dbWirePathShape_point_get $path_shape]
                lappend shapes [list via [$via getName] [$point x] [$point y]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
            lassign $points([$decoder getJunctionValue]) x y
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set points($id) [list $x $y]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {[$layer getName] eq [[$via getBottomLayer] getName]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
            set points($id) [list $x $y]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            lappend shapes [list [$layer getName] [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
                [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
        }
    }
    return $shapes
}

# held nets
# Every net that is not listed becomes special, its wire turned into special boxes, so that the router keeps
# it as it is. The boxes get a shape type other than NONE, because the router extends NONE boxes by half
# their width and would then see spacing faults that are not there.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists listed([$net getName])]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - name x y
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    set via [$block findVia $name]
                }
                odb::dbSBox_create $special $via $x $y COREWIRE
            } else {
                lassign $shape layer x1 y1 x2 y2
                set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
                odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE $direction
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}
puts "metal: $held wired nets held"

# routing
# The flow's global-route layer adjustments are left out. The global router does not count special wires,
# so it only guides the changed nets, and the detailed router works around the held wires.
set_thread_count $threads
set_routing_layers -signal $min_layer-$max_layer
global_route -verbose

# antennas
# No diode can be added, so a long new wire into a spare's gate is broken by a jumper to the layer above.
repair_antennas -jumper_only -iterations 5

set route_args {}
foreach {variable flag} {
    OR_SEED -or_seed OR_K -or_k dbProcessNode -db_process_node
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $flag $::env($variable)
    }
}
if {[info exists ::env(DISABLE_VIA_GEN)] && $::env(DISABLE_VIA_GEN)} {
    lappend route_args -disable_via_gen
}
detailed_route -output_drc $out/metal_route_drc.rpt -verbose 1 {*}$route_args

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    error "metal: $violations routing violations remain with every other net held (see $out/metal_route_drc.rpt):\
        the changed nets do not fit around the held wires"
}

# antennas
set antenna_nets [check_antennas -report_file $out/metal_antenna.rpt]
if {$antenna_nets > 0} {
    error "metal: $antenna_nets changed nets break an antenna rule (see $out/metal_antenna.rpt)"
}

# opens
proc shape_boxes {shape} {
    if {[lindex $shape 0] ne "via"} {
        return [list $shape]
    }
    lassign $shape - name x y
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
    }
    set boxes {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

proc find_group {parents_name node} {
    upvar 1 $parents_name parents
    while {$parents($node) != $node} {
        set node [set parents($node) $parents($parents($node))]
    }
    return $node
}

proc net_is_open {net} {
    set groups {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend groups $boxes
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend groups $boxes
    }
    set pins [llength $groups]
    if {$pins < 2} {
        return 0
    }
    if {[$net getWire] eq "NULL"} {
        return 1
    }
    foreach shape [wire_shapes [$net getWire]] {
        lappend groups [shape_boxes $shape]
    }
    set count [llength $groups]
    for {set i 0} {$i < $count} {incr i} {
        set parents($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            foreach first [lindex $groups $i] {
                lassign $first layer x1 y1 x2 y2
                foreach second [lindex $groups $j] {
                    lassign $second other u1 v1 u2 v2
                    if {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
                        set parents([find_group parents $i]) [find_group parents $j]
                        break
                    }
                }
            }
        }
    }
    set root [find_group parents 0]
    for {set i 1} {$i < $pins} {incr i} {
        if {[find_group parents $i] != $root} {
            return 1
        }
    }
    return 0
}

set open {}
foreach name $changed {
    if {[net_is_open [$block findNet $name]]} {
        lappend open $name
    }
}
if {[llength $open]} {
    error "metal: [llength $open] changed nets are open: [lrange $open 0 9]"
}

# splice
# The routed wires are copied opcode by opcode into the design's own database, layers, vias, rules and pins
# found by name, and patches read as in wire_shapes.
proc copy_wire {source target} {
    set block [$target getBlock]
    set tech [[$block getDataBase] getTech]
    set opcodes [dict create]
    foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
        dict set opcodes [set ::odb::dbWireDecoder_$opcode] $opcode
    }
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $source
    $encoder begin $target
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set kind [dict get $opcodes $opcode]
        if {$kind in {PATH JUNCTION SHORT VWIRE}} {
            set type [$decoder getWireType]
            if {$kind ne "JUNCTION"} {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
            }
            if {$kind ne "PATH"} {
                set junction $junctions([$decoder getJunctionValue])
            }
            set rule {}
            if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                $decoder next
                set source_rule [$decoder getRule]
                set name [[$source_rule getNonDefaultRule] getName]
                set ndr [$block findNonDefaultRule $name]
                if {$ndr eq "NULL"} {
                    set ndr [$tech findNonDefaultRule $name]
                }
                set rule [$ndr getLayerRule [$tech findLayer [[$source_rule getLayer] getName]]]
            }
            switch -- $kind {
                PATH { $encoder newPath $layer $type {*}$rule }
                JUNCTION { $encoder newPath $junction $type {*}$rule }
                SHORT { $encoder newPathShort $junction $layer $type {*}$rule }
                VWIRE { $encoder newPathVirtualWire $junction $layer $type {*}$rule }
            }
            continue
        }
        set id [$decoder getJunctionId]
        switch -- $kind {
            POINT {
                lassign [$decoder getPoint] x y
                set junctions($id) [$encoder addPoint $x $y]
            }
            POINT_EXT {
                lassign [$decoder getPoint_ext] x y extension
                set junctions($id) [$encoder addPoint $x $y $extension 0]
            }
            TECH_VIA {
                set junctions($id) [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            }
            VIA {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    error "metal: via [[$decoder getVia] getName] of [[$source getNet] getName] is not in the design"
                }
                set junctions($id) [$encoder addVia $via]
            }
            RECT {
                $encoder addRect [$source getData $id] [$source getData [expr {$id + 1}]] \
                    [$source getData [expr {$id + 2}]] [$source getData [expr {$id + 3}]]
            }
            ITERM {
                set iterm [$decoder getITerm]
                set inst [$block findInst [[$iterm getInst] getName]]
                $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
            }
            BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            }
            RULE {
                error "metal: a rule without its path in [[$source getNet] getName]"
            }
        }
    }
    $encoder end
}

foreach name $changed {
    set target [$design_block findNet $name]
    if {[$target getWire] ne "NULL"} {
        odb::dbWire_destroy [$target getWire]
    }
    set source [[$block findNet $name] getWire]
    if {$source eq "NULL"} {
        puts "metal: $name has no wire to copy"
        continue
    }
    copy_wire $source [odb::dbWire_create $target]
    if {[lsort [wire_shapes $source]] ne [lsort [wire_shapes [$target getWire]]]} {
        error "metal: the copy of $name differs from its routed wire"
    }
}

# results
odb::write_db $design $out/6_1_fill.odb
odb::write_def $design_block $out/6_1_fill.def
puts "metal: [llength $changed] nets routed, $violations violations, $antenna_nets antenna violations, no open net"
