source flow/setup.tcl
source flow/reset_tree.tcl
source flow/clock_macros.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# clock divider at the core centre, where the trunk ends
foreach inst [$block getInsts] {
    if {[name_starts $inst u_clock_divider.]} {
        set offset [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? 0.0 : 10.0}]
        place_inst -name [$inst getName] -location [list [expr {$centre_x + $offset}] $centre_y] -status PLACED
    }
}

detach_macro_clocks
