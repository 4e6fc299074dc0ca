# leaf sizes
# The tree builder gives every buffer of a gated branch the branch root's size, so a leaf that clocks four
# or five registers a few tens of microns away gets an sg13g2_buf_8 and toggles its own input capacitance
# and that of the level above with it. A leaf buffer, one whose loads are all register clock pins, is
# given the smaller size where its load (wire and pins, placement estimate) stays under the given limit
# in pF; the trims that follow restore the insertion delay and the skew. The tree builder's delay chains
# keep their size: as sg13g2_buf_4 they put the latest sinks 0.47 ns later (trial p12).

proc size_clock_leaves {small load_limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $small]
    set resized 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $name] || $name eq $small} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaf 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set load_master [[$iterm getInst] getMaster]
            if {[$load_master isBlock] || [[$iterm getMTerm] getName] ne "CLK" ||
                [string match sg13g2_*gcp* [$load_master getName]]} {
                set leaf 0
                break
            }
        }
        if {!$leaf || $loads == 0} {
            continue
        }
        set pin [get_pins [string map {\\ {}} [$inst getName]]/X]
        set load [[lindex [get_nets -of_objects $pin] 0] capacitance [sta::cmd_scene] max]
        if {$load > $load_limit * 1e-12} {
            incr kept
            continue
        }
        $inst swapMaster $master
        incr resized
    }
    puts "clock leaves: $resized resized to $small, $kept kept for their load"
}
