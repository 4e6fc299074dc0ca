read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures 0

proc result {name passed text} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# core: the rows and the SRAMs that stand flush with its edges
set core_x0 [[$block getDieArea] xMax]
set core_y0 [[$block getDieArea] yMax]
set core_x1 0
set core_y1 0
set boxes [lmap row [$block getRows] {$row getBBox}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [$inst getBBox]
    }
}
foreach box $boxes {
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]

# core shape and utilization
set ratio [expr {$core_width / $core_height}]
result core_shape [expr {abs($ratio - 1.4) <= 0.014}] [format "%.1f x %.1f um, %.3f:1 (1.4:1 within 1%%)" \
    $core_width $core_height $ratio]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization >= 53.0 && $utilization <= 60.0}] [format \
    "%.1f%% of the core holds cells and SRAMs (from 54%% at the floorplan, at most 60%% once placed)" $utilization]

# SRAM orientation and rows
set expected {u_sat_ram R0 north u_gain0_ram R0 north u_corr_ram R0 island u_filt_ram MX south u_gain1_ram MX south}
foreach {name orient row} $expected {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
        result sram_$name 0 "not in the design"
        continue
    }
    set box [$inst getBBox]
    set placed_row island
    if {[$box yMax] == $core_y1} {
        set placed_row north
    } elseif {[$box yMin] == $core_y0} {
        set placed_row south
    }
    set pins_face [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
    result sram_$name [expr {[$inst getOrient] eq $orient && $placed_row eq $row && [$inst isFixed]}] \
        "[$inst getOrient] in the $placed_row row, pins facing $pins_face (plan: $orient, $row)"
}

# keep-outs
# no standard cell inside an SRAM or its keep-out
set intruders 0
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            incr intruders
        }
    }
}
result keepouts [expr {[llength $keepouts] >= 5 && $intruders == 0}] \
    "[llength $keepouts] keep-outs, $intruders cells inside them"

# region densities
# every cell whose centre lies in a region counts against the region's area outside the keep-outs, at
# most 70% once placed (the floorplan sizes them for 55%) and at least 35%, so that neither side of the
# engine boundary is overfull or left empty
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {[um [$box getDX]] * [um [$box getDY]]}]]
}
foreach region [$block getRegions] {
    set free 0.0
    set used 0.0
    foreach boundary [$region getBoundaries] {
        set x0 [$boundary xMin]
        set y0 [$boundary yMin]
        set x1 [$boundary xMax]
        set y1 [$boundary yMax]
        set free [expr {$free + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            set dx [expr {min($x1, $kx1) - max($x0, $kx0)}]
            set dy [expr {min($y1, $ky1) - max($y0, $ky0)}]
            if {$dx > 0 && $dy > 0} {
                set free [expr {$free - [um $dx] * [um $dy]}]
            }
        }
        foreach cell $cells {
            lassign $cell x y area
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set used [expr {$used + $area}]
            }
        }
    }
    set density [expr {$used / $free}]
    result region_[$region getName] [expr {$density >= 0.35 && $density <= 0.70}] \
        [format "%.0f um2 of cells in %.0f um2, %.1f%%" $used $free [expr {100 * $density}]]
}

# pin sides
set sat [[$block findInst u_sat_ram.u_macro] getBBox]
set gain0 [[$block findInst u_gain0_ram.u_macro] getBBox]
set filt [[$block findInst u_filt_ram.u_macro] getBBox]
set gain1 [[$block findInst u_gain1_ram.u_macro] getBBox]
set die [$block getDieArea]
set north_window [um [expr {[$gain0 xMin] - [$sat xMax]}]]
result north_window [expr {$north_window >= 200.0}] [format "%.0f um between u_sat_ram and u_gain0_ram for the bus pins" \
    $north_window]
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match s_axi_* $name] || $name in {irq clk_ctrl_out}} {
        set good [expr {[$box yMax] == [$die yMax] && $x > [$sat xMax] && $x < [$gain0 xMin]}]
    } elseif {[string match fe_* $name]} {
        set good [expr {[$box xMax] == [$die xMax] && abs($y - ([$die yMin] + [$die yMax]) / 2) < [$die dy] / 8}]
    } elseif {$name in {clk_core rst_n}} {
        set good [expr {[$box xMin] == [$die xMin] && $y > [$filt yMax] && $y < [$filt yMax] + 50000}]
    } elseif {[regexp {^(scan_|test_mode|bist_)} $name]} {
        set good [expr {[$box yMin] == [$die yMin] && $x > [$filt xMax] && $x < [$gain1 xMin]}]
    } else {
        set good 0
    }
    if {!$good} {
        lappend misplaced $name
    }
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "misplaced: $misplaced" : \
    "bus north between the SRAMs, front end east at mid-height, clock and reset west at the south-west corner, test south"}]

# routing layers
result layer_settings [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (Metal1 to Metal5 with the cells' own Metal1)"
set high_pins {}
set supply_layers {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$port getSigType] in {POWER GROUND}} {
                lappend supply_layers $layer
            } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                lappend high_pins [$port getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result signal_pins [expr {![llength $high_pins]}] "signal pins off Metal2 to Metal5: [llength $high_pins]"
result supply_pins [expr {$supply_layers eq "TopMetal1"}] "supply pins on [join $supply_layers {, }]"
set top_metal2 0
foreach net [$block getNets] {
    foreach wiring [$net getSWires] {
        foreach shape [$wiring getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
result top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"

# scan-ready registers
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
result scan_registers [expr {$plain == 0 && $scan > 0}] "$scan scan flip-flops, $plain plain ones"

if {$failures} {
    error "$failures floorplan checks failed"
}
