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
proc core_box {block} {
    set x0 [[$block getDieArea] xMax]
    set y0 [[$block getDieArea] yMax]
    set x1 0
    set y1 0
    set boxes [lmap row [$block getRows] {$row getBBox}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# percentage of the core that holds standard cells and SRAMs, fillers aside
proc utilization {block} {
    lassign [core_box $block] x0 y0 x1 y1
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return [expr {100.0 * $area / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
}

proc keepouts {block} {
    set keepouts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $keepouts
}

# region densities
# every standard cell whose centre lies in a region counts against the region's area outside the keep-outs
proc region_densities {block low high} {
    set keepouts [keepouts $block]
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
    set regions [$block getRegions]
    if {![llength $regions]} {
        result regions 0 "no regions in the database"
    }
    foreach region $regions {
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
        set density [expr {$free > 0 ? $used / $free : 1e9}]
        result region_[$region getName] [expr {$free > 0 && $density >= $low && $density <= $high}] [format \
            "%.1f%% %.0f%%..%.0f%% (%.0f um2 of cells in %.0f um2)" [expr {100 * $density}] [expr {100 * $low}] \
            [expr {100 * $high}] $used $free]
    }
}

# the final layout check sources the procedures above and stops here
if {[info exists ::layout_procedures_only]} {
    return
}

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]

# core shape and utilization
set ratio [expr {$core_width / $core_height}]
result core_shape [expr {abs($ratio - 1.4) <= 0.014}] [format "%.1f x %.1f um, %.3f:1 (1.4:1 within 1%%)" \
    $core_width $core_height $ratio]
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
# the die-area window of the specification's outline, from the flow settings
if {![info exists ::env(DIE_AREA_WINDOW)] || [llength $::env(DIE_AREA_WINDOW)] != 2} {
    result outline 0 "no DIE_AREA_WINDOW in the flow settings"
    exit 1
}
lassign $::env(DIE_AREA_WINDOW) die_min die_max
result outline [expr {$die_area >= $die_min && $die_area <= $die_max && $ratio >= 1.39 && $ratio <= 1.41}] \
    [format "die %.2f x %.2f um, %.0f um2 (%.0f to %.0f), core %.3f:1 (1.39 to 1.41)" \
    [um [$die dx]] [um [$die dy]] $die_area $die_min $die_max $ratio]
set utilization [utilization $block]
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
set keepouts [keepouts $block]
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
# at most 70% once placed (the floorplan sizes them for 55%) and at least 35%, so that neither side of the
# engine boundary is overfull or left empty
region_densities $block 0.35 0.70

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

# scan chains
# Chains are traced through the buffers and delay cells that port buffering and hold repair put on them.
proc passes_scan {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# what drives a net: {port NAME} for an input port, {pin ITERM} for a cell output, or nothing
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName]]
            }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        if {![passes_scan [$driver getInst]]} {
            return [list pin $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# names of the cell input pins and output ports that a net reaches
proc scan_loads {net} {
    set loads {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend loads [$port getName]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                set output $other
            }
        }
        if {[passes_scan $inst] && $output ne "" && [$output getNet] ne "NULL"} {
            lappend loads {*}[scan_loads [$output getNet]]
        } else {
            lappend loads [$pin getName]
        }
    }
    return $loads
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

# the scan flip-flop whose Q drives a net, through buffers
proc scan_flop_source {net} {
    lassign [scan_source $net] kind driver
    if {$kind eq "pin" && [[$driver getMTerm] getName] eq "Q" && [is_scan_flop [$driver getInst]]} {
        return [$driver getInst]
    }
    return NULL
}

set chain_count 8
set scan_flops [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]

# each chain's next link: from scan_in or a scan flip-flop to the flip-flops whose SCD it drives
set next [dict create]
set broken {}
foreach inst $scan_flops {
    set scan_data [[$inst findITerm SCD] getNet]
    lassign [scan_source $scan_data] kind driver
    set previous [scan_flop_source $scan_data]
    if {$kind eq "port" && [string match scan_in* $driver]} {
        dict lappend next $driver $inst
    } elseif {$previous ne "NULL"} {
        dict lappend next $previous $inst
    } else {
        lappend broken "[$inst getName] SCD"
    }
    if {[scan_source [[$inst findITerm SCE] getNet]] ne {port scan_en}} {
        lappend broken "[$inst getName] SCE"
    }
}

# walk each chain from its scan_in to the flip-flop that drives its scan_out
set lengths {}
set visited [dict create]
set complete 0
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tail [expr {$scan_out eq "NULL" ? "NULL" : [scan_flop_source [$scan_out getNet]]}]
    set link "scan_in\[$chain\]"
    set length 0
    while {[dict exists $next $link] && [llength [dict get $next $link]] == 1} {
        set link [dict get $next $link]
        if {[dict exists $visited $link]} {
            break
        }
        dict set visited $link $chain
        incr length
        if {$link eq $tail} {
            incr complete
            lappend chain_ends $tail
            break
        }
    }
    lappend lengths $length
}
set branches [llength [lmap {link loads} $next {expr {[llength $loads] > 1 ? $link : [continue]}}]]
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
result scan_chains [expr {$complete == $chain_count}] \
    "$complete chains from scan_in to scan_out (exactly $chain_count)"
result scan_membership [expr {[llength $scan_flops] > 0 && $unchained == 0 && $branches == 0 && ![llength $broken]}] \
    "$unchained of [llength $scan_flops] scan flip-flops outside a chain, $branches branches,\
    [llength $broken] SCD or SCE pins off their chain or scan_en (none of either)"
foreach fault [lrange $broken 0 4] {
    puts "      $fault"
}

# balance
# a shift takes as many cycles as the longest chain, so a spread of 1% costs at most 1% of the test time
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest : 100.0}]
result scan_balance [expr {$longest > 0 && $spread <= 1.0}] \
    [format "%.2f%% apart (at most 1%%), lengths %s" $spread [join $lengths /]]

# synchronizers
# a first stage ends no chain and feeds nothing but its own second stage's D and SCD
set sync_faults {}
foreach inst $chain_ends {
    if {[string match {*.first_stage$*} [$inst getName]]} {
        lappend sync_faults "[$inst getName] ends a chain"
    }
}
set first_stages 0
foreach inst $scan_flops {
    set name [$inst getName]
    if {![string match {*.first_stage$*} $name]} {
        continue
    }
    incr first_stages
    set second [string range $name 0 [string last .first_stage $name]]synchronized\$
    set loads [lsort [scan_loads [[$inst findITerm Q] getNet]]]
    set owner [string range [lindex $loads 0] 0 end-2]
    if {[llength $loads] != 2 || $loads ne [list $owner/D $owner/SCD] || \
        ![string equal -length [string length $second] $second $owner]} {
        lappend sync_faults "$name feeds $loads"
    }
}
result scan_synchronizers [expr {$first_stages > 0 && ![llength $sync_faults]}] \
    "[llength $sync_faults] faults in $first_stages first stages (none)"
foreach fault [lrange $sync_faults 0 4] {
    puts "      $fault"
}

if {$failures} {
    error "$failures floorplan checks failed"
}
