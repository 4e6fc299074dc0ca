source flow/sram_registers.tcl
if {[llength $::spare_units]} {
    source flow/spares.tcl
}
source flow/scan_stitch.tcl
