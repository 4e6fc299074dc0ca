source flow/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# clock divider at the core centre
# the tree builder balances the gate's branch with the rest of clk_core from the centre, so clk_ctrl
# starts where the core tree's trunk ends
foreach inst [$block getInsts] {
    if {[name_starts $inst u_clock_divider.]} {
        set offset [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? 0.0 : 10.0}]
        place_inst -name [$inst getName] -location [list [expr {$centre_x + $offset}] $centre_y] -status PLACED
    }
}
