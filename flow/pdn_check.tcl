source flow/setup.tcl

set block [ord::get_db_block]

# every supply pin on its net
set unconnected {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$pin getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are on no net, for example [lrange $unconnected 0 4]"
}

# every supply net connected from its TopMetal1 pins down
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# every SRAM supply pin under a via from the grid
# check_power_grid passes a macro whose VDD! pins no stripe crosses, because its VDDARRAY! pins carry the
# same net, so each pin shape is looked for under a Metal4 to Metal5 via
proc pin_shape {inst box} {
    set bbox [$inst getBBox]
    set x [$bbox xMin]
    set y [$bbox yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 {return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]}
        MX {return [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]}
        MY {return [list [expr {$x + $width - [$box xMax]}] [expr {$y + [$box yMin]}] [expr {$x + $width - [$box xMin]}] [expr {$y + [$box yMax]}]]}
        R180 {return [list [expr {$x + $width - [$box xMax]}] [expr {$y + $height - [$box yMax]}] [expr {$x + $width - [$box xMin]}] [expr {$y + $height - [$box yMin]}]]}
    }
    error "[$inst getName] has orientation [$inst getOrient]"
}

foreach net {VDD VSS} {
    set vias {}
    foreach wiring [[$block findNet $net] getSWires] {
        foreach shape [$wiring getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $net} {
                continue
            }
            foreach mpin [[$pin getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    lassign [pin_shape $inst $box] x0 y0 x1 y1
                    set reached 0
                    foreach via $vias {
                        lassign $via vx0 vy0 vx1 vy1
                        if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
                            set reached 1
                            break
                        }
                    }
                    if {!$reached} {
                        error "[$inst getName]/[[$pin getMTerm] getName] has a shape at ([microns $x0], [microns $y0]) that the grid does not reach"
                    }
                }
            }
        }
    }
}
