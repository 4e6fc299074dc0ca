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

# decoupling capacitance for the power budget of 32.7 mW
set ::decap_target_pf 1650
