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
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_START_UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(CORE_WIDTH_RATIO))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $::env(CORE_WIDTH_RATIO) / $site_width) * $site_width}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
puts [format "core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of SRAMs" \
    $core_width $core_height $cell_area $macro_area]
