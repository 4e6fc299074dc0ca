source flow/setup.tcl

set block [ord::get_db_block]

# port names that start with one of the prefixes
proc ports {prefixes} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        foreach prefix $prefixes {
            if {[string match $prefix* [$port getName]]} {
                lappend names [$port getName]
                break
            }
        }
    }
    return $names
}

# span of an edge between two objects' boxes, shrunk by a margin at each end
proc window {edge low high margin} {
    return [format "%s:%.2f-%.2f" $edge [expr {$low + $margin}] [expr {$high - $margin}]]
}

set margin 10.0
set sat [[sram_instance u_sat_ram] getBBox]
set gain0 [[sram_instance u_gain0_ram] getBBox]
set filt [[sram_instance u_filt_ram] getBBox]
set gain1 [[sram_instance u_gain1_ram] getBBox]

# processor bus, interrupt and forwarded clock: north, between u_sat_ram and u_gain0_ram
set_io_pin_constraint -pin_names [ports {s_axi_ irq clk_ctrl_out}] \
    -region [window top [microns [$sat xMax]] [microns [$gain0 xMin]] $margin]

# scan and memory BIST: south, between u_filt_ram and u_gain1_ram
set_io_pin_constraint -pin_names [ports {scan_ test_mode bist_}] \
    -region [window bottom [microns [$filt xMax]] [microns [$gain1 xMin]] $margin]

# clock and reset: west, just above u_filt_ram at the south-west corner
set corner [expr {[microns [$filt yMax]] + $::sram_halo_pin_edge}]
set_io_pin_constraint -pin_names {clk_core rst_n} -region [window left $corner [expr {$corner + 30.0}] 0.0]

# front end: east, at the spine between the two rows of channels
set spine_bottom [microns [[lindex [[$block findRegion channels_south] getBoundaries] 0] yMax]]
set spine_top [microns [[lindex [[$block findRegion channels_north] getBoundaries] 0] yMin]]
set_io_pin_constraint -pin_names [ports {fe_}] -region [window right $spine_bottom $spine_top $margin]
