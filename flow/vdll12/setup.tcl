# outline
# derived from the first synthesis at 12 channels, 918,535 um2 of cells after scan replacement, at 54%
# and 1.4:1 in whole row pairs and sites
set ::core_area {10.08 11.34 1820.16 1304.10}
set ::die_area {0 0 1830.24 1315.44}

# clock tree
# Every trim round takes one sink off the top, and with 8,936 sinks the base's 80 rounds stopped with the
# bulk of the tree 0.35 ns above the target (trial d1). The trunk is 170 um longer than the base's, and the
# tree builder repeats it by its placement estimate.
set ::clock_trim_rounds 1000
set ::trunk_repeaters 0

# The post-route repair buffers a clock sink farther than this from its leaf driver. At 400 um of the flow's
# clock wire a leaf carries 1.0 kOhm and 58 fF before its pins.
set ::clock_leaf_reach 400

# On trial t1 the repair's estimate put the latest sink 0.103 ns earlier than the extraction (2.522 against
# 2.625 ns), and the skew read 0.649 ns on the extraction after the estimate's 0.543, so the derivative pads
# to 0.45 ns on the estimate.
set ::clock_balance_target 0.45

# The post-route repair times the reset assertion through preset and clear arcs. On the derivative's
# global route a cleared bank select reached A_MEN of u_gain0_ram 0.104 ns late by the estimate, through
# weak gates that the functional paths, 2.3 ns earlier, did not need sized.
set ::reset_assertion_arcs 1

# decoupling capacitance for the power budget of 32.7 mW
set ::decap_target_pf 1650

# spare cells
# cluster label, units by name, cluster count and clock domain of the spare flip-flops
set ::spare_units {}
for {set channel 0} {$channel < 12} {incr channel} {
    lappend ::spare_units channel$channel [list u_channel_bank.g_channel\[$channel\].] 3 core
}
lappend ::spare_units bank {u_channel_bank.centre u_channel_bank.dump u_channel_bank.rate u_channel_bank.read
    u_channel_bank.interval u_channel_bank.local} 1 core
lappend ::spare_units engine {u_engine.} 8 core
lappend ::spare_units regfile {u_regfile. u_mem_bist.} 3 core
lappend ::spare_units slave {u_axi_slave.} 1 ctrl
lappend ::spare_units update {u_update_control. u_reset_control.} 2 core
set ::spare_gates {
    sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
    sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_a22oi_1 1
    sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 2 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 1
}
set ::spare_flops 2
set ::spare_reach 200.0
# clusters that may be added to the plan's 51 to keep every register within reach
set ::spare_extra 8

# units whose registers the reach rule leaves out, for the log
# A change at an SRAM's read registers, whose margin leaves no room for a gate, is a functional ECO.
set ::spare_outside {
    srams {u_sat_ram. u_gain0_ram. u_gain1_ram. u_filt_ram. u_corr_ram.} top {saturation_relay load}
}
