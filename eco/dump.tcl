# instances, pins and nets of a database, as tab-separated text for eco/cone_copy.py
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t$x\t$y\t[$master getWidth]\t[$master getHeight]\t[$inst getOrient]\t[$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        set direction [[$iterm getMTerm] getIoType]
        puts $out "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t$direction\t[$net getName]"
    }
}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    puts $out "net\t[$net getName]\t$type\t[join $ports ,]"
}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    puts $out "row\t[$row getName]\t$x\t$y\t[$row getSiteCount]\t[[$row getSite] getWidth]\t[[$row getSite] getHeight]\t[$row getOrient]"
}
close $out
