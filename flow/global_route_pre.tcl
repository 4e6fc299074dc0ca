# ahead of global routing: the routing settings, then an antenna diode for each SRAM pin and each gate that
# an SRAM drives that has none of its net within 20 um (flow/macro_diodes.tcl): the loads, which had no
# place when the pins' diodes were fixed, and any pin that the repair since moved to a new net
# Every other cell is locked while the new diodes are legalized, so the tree stage's placement stays as it is.
source flow/route.tcl
source flow/setup.tcl
source flow/macro_diodes.tcl

set diodes [place_macro_diodes MACRO_DIODE 20.0]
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
