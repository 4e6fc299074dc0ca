# outline, fixed with the RTL
# The specification derives it from the synthesized cells at a starting utilization of 54% and 1.4:1, and
# later repair cells must not move it.
set ::core_area {10.08 11.34 1661.28 1190.70}
set ::die_area {0 0 1671.36 1202.04}

# SRAM plan
set ::sram_plan {
    u_sat_ram   R0 north-west
    u_gain0_ram R0 north-east
    u_filt_ram  MX south-west
    u_gain1_ram MX south-middle
    u_corr_ram  R0 island
}

# keep-out around each SRAM, in um
# the pin edge keeps room for the read registers' and hold cells' pin access, the other edges only for
# the rails to end cleanly.
set ::sram_halo_pin_edge 6.0
set ::sram_halo_other_edge 2.0

# routing room between u_sat_ram's read-register band and the island below it
# With the band alone (a 35 um channel), global routing overflowed on Metal3 at the channel's east mouth.
# The island's place then follows the orientation of the row above it (macro placement).
set ::island_channel_routing [expr {6 * 3.78}]

# local density of the guided units at the start of placement
set ::region_density 0.55

# clock tree, in ns at the slow corner on the placement estimate
# the latency trim's target and skew window, the buffer stages ahead of the register tree's root, and the
# clk_ctrl chain's share of the latest clk_core arrival
set ::clock_latency_target 2.65
set ::clock_skew_window 0.6
set ::register_tree_stages 2
set ::ctrl_latency_share 0.9
set ::clock_trim_rounds 80
set ::clock_trim_shared 0
set ::trunk_repeaters 1

# largest distance from a leaf clock buffer to its sink after routing, in um, none in the base
set ::clock_leaf_reach 0

# The post-route repair pads the earliest clock sinks until the tree's spread on its own estimate is at most
# this, in ns at the slow corner, against the skew target of 0.6 ns on the extraction.
set ::clock_balance_target 0.55

# decoupling capacitance, in pF
# One clock cycle draws about P / (f V) = 179 pC at 29.5 mW, 137.5 MHz and 1.2 V. To hold the droop from
# that charge under 10% of the supply with no help from the idle logic, the block carries 1.49 nF.
set ::decap_target_pf 1490

# spare cells, none in the base
set ::spare_units {}
set ::spare_outside {}

# a derivative's own plan replaces the settings above
if {[info exists ::env(BLOCK_SETUP)] && $::env(BLOCK_SETUP) ne ""} {
    source $::env(BLOCK_SETUP)
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# instance name as written in the RTL, without the escapes that the netlist puts before brackets
proc instance_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# whether the instance's name starts with one of the prefixes
proc name_starts {inst prefixes} {
    set name [instance_name $inst]
    foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return 1
        }
    }
    return 0
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc sram_instance {name} {
    set inst [[ord::get_db_block] findInst $name.u_macro]
    if {$inst eq "NULL"} {
        error "SRAM $name.u_macro is not in the netlist"
    }
    return $inst
}

proc sram_width {name} {
    return [microns [[[sram_instance $name] getMaster] getWidth]]
}

proc sram_height {name} {
    return [microns [[[sram_instance $name] getMaster] getHeight]]
}

# depth of the band along an SRAM's pin edge left outside the unit regions
# it holds the wrapper's own cells and room for two hold cells on every register-driven macro input
proc sram_band {name} {
    set inputs 0
    foreach pin [[sram_instance $name] getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL" || [string match *CLK [[$pin getMTerm] getName]]} {
            continue
        }
        set driver_is_tie 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] && [string match sg13g2_tie* [[[$load getInst] getMaster] getName]]} {
                set driver_is_tie 1
            }
        }
        if {!$driver_is_tie} {
            incr inputs
        }
    }
    set hold_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set area [expr {[cell_area [list $name.]] + 2 * $inputs * [master_area $hold_cell]}]
    return [expr {$area / $::region_density / [sram_width $name]}]
}

# standard-cell area of the instances whose names start with one of the prefixes
proc cell_area {prefixes} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [name_starts $inst $prefixes]} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}
