# ahead of global routing: the routing settings, then the antenna diodes at the SRAMs (flow/macro_diodes.tcl)
# Each SRAM input gets a fixed diode on the free sites nearest its pin, and each gate that an SRAM output
# drives gets one beside it, legalized with every other cell locked, so the tree stage's placement stays as
# it is.
source flow/route.tcl
source flow/setup.tcl
source flow/macro_diodes.tcl

fix_macro_input_diodes MACRO_PIN_DIODE 50.0
set diodes [place_macro_diodes MACRO_DIODE 50.0]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
report_macro_diodes 50.0
