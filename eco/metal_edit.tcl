# spare reconnection on the routed database
read_db $::env(METAL_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
source $::env(METAL_EDITS)

# the listed nets lose their wires, for the router to lay them out again
set listed {}
set channel [open $::env(METAL_NETS)]
foreach name [split [string trim [read $channel]] \n] {
    lappend listed $name
}
close $channel
if {[lsort $listed] ne [lsort [lmap name $::eco_rerouted {string map {\\ {}} $name}]]} {
    error "eco: the net list differs from the edits' own list"
}
set stripped 0
foreach name $::eco_rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
    $net setWireOrdered 0
}

# no cell may come or go
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the edits changed the cell count from $cells_before to [llength [$block getInsts]]"
}
puts "eco: [llength $::eco_rerouted] nets to route, $stripped of them had wires, [llength $::eco_emptied] tie nets dropped"
write_db $::env(METAL_PATCHED)
