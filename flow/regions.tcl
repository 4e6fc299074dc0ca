source flow/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# a guide region for the instances whose names start with one of the prefixes
# the global placer of this OpenROAD counts every fixed macro and keep-out against each region's area
# (GPL-0301 at 364,400 um2 in every region), so the regions cannot be fences. They record the plan, the
# pins are placed from them, and the floorplan check holds each one's local density
proc guide {name prefixes boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set members 0
    foreach inst [$block getInsts] {
        if {[name_starts $inst $prefixes]} {
            $region addInst $inst
            incr members
        }
    }
    puts [format "region %s: %d instances, %.0f um2 of cells" $name $members [cell_area $prefixes]]
}

# edges left to the SRAM rows and around u_corr_ram
set band_south [expr {$core_ly + [sram_height u_filt_ram] + $::sram_halo_pin_edge + [sram_band u_filt_ram]}]
set band_north [expr {$core_uy - [sram_height u_sat_ram] - $::sram_halo_pin_edge - [sram_band u_sat_ram]}]
set corr [[sram_instance u_corr_ram] getBBox]
set corr_west [expr {[microns [$corr xMin]] - $::sram_halo_other_edge}]
set corr_east [expr {[microns [$corr xMax]] + $::sram_halo_other_edge}]
set corr_south [expr {[microns [$corr yMin]] - $::sram_halo_pin_edge - [sram_band u_corr_ram]}]

# engine, west of the boundary
guide engine {u_engine. u_mem_bist. u_reset_control.} [list \
    [list $core_lx $band_south $::engine_east $corr_south] \
    [list $core_lx $corr_south $corr_west $band_north]]

# channel rows
# the two rows of channels leave a spine between them, sized from the bank's own logic, for the sample
# and tick tree from the east pins, the load register and the dump and rate buses
set channel_gap 20.16
set channel_west [expr {$::engine_east + $channel_gap}]
set bank_area [expr {[cell_area u_channel_bank.] - [cell_area u_channel_bank.g_channel]}]
set spine [expr {$bank_area / $::region_density / ($core_ux - $channel_west)}]
set middle [expr {($band_south + $band_north) / 2}]
set north_channels {}
set south_channels {}
set channel_count [llength [lsort -unique [regexp -all -inline {u_channel_bank\.g_channel\[\d+\]} \
    [lmap inst [$block getInsts] {instance_name $inst}]]]]
for {set channel 0} {$channel < $channel_count} {incr channel} {
    if {$channel < ($channel_count + 1) / 2} {
        lappend north_channels "u_channel_bank.g_channel\[$channel\]."
    } else {
        lappend south_channels "u_channel_bank.g_channel\[$channel\]."
    }
}
guide channels_north $north_channels [list \
    [list $channel_west [expr {$middle + $spine / 2}] $corr_east $corr_south] \
    [list $corr_east [expr {$middle + $spine / 2}] $core_ux $band_north]]
guide channels_south $south_channels [list \
    [list $channel_west $band_south $core_ux [expr {$middle - $spine / 2}]]]
