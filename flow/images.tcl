# IMAGE_STAGE is place (3_place.odb, the default) or final (6_final.odb)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $::env(RESULTS_DIR)/[dict get {place 3_place final 6_final} $stage].odb
write_def $::env(OBJECTS_DIR)/images.def

# cell density in 20 um bins
set block [ord::get_db_block]
set bin [ord::microns_to_dbu 20.0]
set die [$block getDieArea]
set columns [expr {[$die dx] / $bin + 1}]
set rows [expr {[$die dy] / $bin + 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
}
set output [open $::env(OBJECTS_DIR)/images_density.txt w]
puts $output "$bin $columns $rows"
foreach key [array names used] {
    puts $output "[string map {, { }} $key] [expr {$used($key) / double($bin) / $bin}]"
}
close $output

# units by instance name
# The mapper's arithmetic runs in the engine's program, so its own cells are the rate bus and each
# channel's pending rate words. Tie cells take the name of the flop that they serve, so they are grouped
# by master with the buffers that the resizer and the clock tree add, whose names give no unit.
source flow/setup.tcl
set output [open $::env(OBJECTS_DIR)/images_units.txt w]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set name [instance_name $inst]
    switch -regexp -matchvar match -- $name {
        {^u_engine\.} {set unit engine}
        {^u_channel_bank\.(rate_|u_rate_gate\.|centre_load)} {set unit mapper}
        {^u_channel_bank\.g_channel\[\d+\]\.(pending_\w+_word|u_\w+_word_gate\.)} {set unit mapper}
        {^u_channel_bank\.g_channel\[(\d+)\]\.} {set unit channel[lindex $match 1]}
        {^u_channel_bank\.} {set unit bank}
        {^u_(axi_slave|regfile)\.} {set unit bus}
        {^u_update_control\.} {set unit control}
        {^u_mem_bist\.} {set unit bist}
        {^u_(clock_divider|reset_control)\.} {set unit clock}
        {^u_\w+_ram\.} {set unit sram}
        default {
            set unit other
            if {[regexp {^u_\w+} $name prefix]} {
                dict incr unknown $prefix
            }
        }
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        set unit other
    }
    set size [master_area $master]
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $size : $size}]
    incr unit_cells($unit)
    set box [$inst getBBox]
    puts $output "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
dict for {prefix count} $unknown {
    puts "warning: $count cells under $prefix belong to no unit of the picture"
}

# SRAMs with the extent of their signal pins
foreach {sram orientation side} $::sram_plan {
    set inst [sram_instance $sram]
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] || [$pin isOutputSignal]} {
            set pin_box [$pin getBBox]
            lappend xs [$pin_box xMin] [$pin_box xMax]
            lappend ys [$pin_box yMin] [$pin_box yMax]
        }
    }
    puts $output "sram $sram [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]"
}
set die [$block getDieArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# cells and area by unit, in the order of the legend
set channels [lsort -dictionary [array names unit_cells channel*]]
set labels [dict create engine "filter engine"]
foreach channel $channels {
    dict set labels $channel "channel [string range $channel 7 end]"
}
dict set labels bank "channel bank, shared"
dict set labels mapper "NCO mapper, rate bus and load"
dict set labels bus "AXI slave and register file"
dict set labels control "update control"
dict set labels bist "memory BIST"
dict set labels clock "clocks and resets"
dict set labels sram "SRAM wrappers"
dict set labels other "buffers and ties"
puts [format "%-30s %7s %10s" unit cells "area um2"]
set total_cells 0
set total_area 0.0
dict for {unit label} $labels {
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
    }
    puts [format "%-30s %7d %10.0f" $label $unit_cells($unit) $unit_area($unit)]
    puts $output "unit $unit $unit_cells($unit) $label"
    incr total_cells $unit_cells($unit)
    set total_area [expr {$total_area + $unit_area($unit)}]
}
puts [format "%-30s %7d %10.0f" total $total_cells $total_area]
close $output

# pictures
exec klayout -zz -rd stage=$stage -r flow/images.py
# The unit picture writes its names and legend with Qt fonts, which klayout only loads with its GUI
# application, so it runs with -z on Qt's offscreen platform instead of -zz.
exec env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd stage=$stage -r flow/images_units.py
