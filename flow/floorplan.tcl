source flow/setup.tcl

# scan-ready flip-flops
# scan_replace crashes on this kit once the power grid exists, so every flip-flop takes its scan twin here,
# before the core is sized from the scan cells' area.
scan_replace

# area to place
# the flow removes synthesis buffers next, and gives every tie load a tie cell of its own.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[string match sg13g2_buf_* $name]} {
        continue
    } elseif {[string match sg13g2_tie* $name]} {
        set loads [llength [[[$inst findITerm [expr {$name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet] getITerms]]
        set cell_area [expr {$cell_area + ($loads - 1) * [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# core and die
set ::env(CORE_AREA) $::core_area
set ::env(DIE_AREA) $::die_area
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
puts [format "core %.2f x %.2f um, %.1f%% of it for %.0f um2 of cells and %.0f um2 of SRAMs" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}] \
    $cell_area $macro_area]
