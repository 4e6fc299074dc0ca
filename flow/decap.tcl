source flow/setup.tcl

# decoupling capacitance
# placed in the free sites before detailed routing, near the grid's worst drop first. Each cell is counted
# at 85% of its gate oxide capacitance (2.24 nm n-oxide, 1.97 nm p-oxide in the kit's models).
analyze_power_grid -net VDD
insert_decap -target_cap $::decap_target_pf -cells {sg13g2_decap_8 0.040 sg13g2_decap_4 0.020}
global_connect

set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        incr decaps
    }
}
puts "decaps: $decaps cells"
