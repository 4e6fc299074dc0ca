# usage: STRUCTURE_ODB=... STRUCTURE_OUT=DIR openroad -no_init -exit scripts/clock_structure.tcl
# The clock network of a database, traced from the clk_core port through buffers, inverters and clock
# gates to every clock pin. It writes DIR/clock_cells.tsv (each buffer and gate: its class, the gate above
# it, its depth and its loads), DIR/gates.tsv (each gate: its output net, the gate above it and the
# registers below it), DIR/sinks.tsv (each clock pin and the gate above it, or - for none) and
# DIR/origins.tsv (each cell that the flow added outside the clock network, with the nearest cell of the
# netlist that drives it, through other added cells; - where none does).
# Classes: trunk (the chain from the port to the first net that branches), upper (ungated buffers below
# it), gate, lower (buffers below a gate); the driver column names the clock cell that drives each one.
read_db $::env(STRUCTURE_ODB)
set out $::env(STRUCTURE_OUT)
file mkdir $out
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
    error "no clk_core port"
}

set cells [open $out/clock_cells.tsv w]
set gates [open $out/gates.tsv w]
set sinks [open $out/sinks.tsv w]
puts $cells "instance\tmaster\tclass\tgate\tdepth\tloads\tdriver"
puts $gates "gate\tgclk_net\tparent_gate\tdepth"
puts $sinks "instance\tpin\tmaster\tgate"

# a work list of {net gate depth trunk}: trunk is 1 while the path from the port has not branched
set work [list [list [$port getNet] - 0 1]]
set seen {}
set counts {trunk 0 upper 0 gate 0 lower 0 sinks 0}
while {[llength $work]} {
    lassign [lindex $work 0] net gate depth trunk
    set driver_term [$net getFirstOutput]
    set driver [expr {$driver_term eq "NULL" ? "-" : [[$driver_term getInst] getName]}]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} {
        error "clock net [$net getName] reached twice"
    }
    dict set seen [$net getName] 1
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    # a net with more than one load ends the trunk, unless all but one of its loads are clock gates
    # whose clock it is (the divider's gate at the trunk's end)
    set branching [expr {[llength $loads] > 1}]
    if {$branching && $trunk} {
        set others 0
        foreach iterm $loads {
            if {![string match sg13g2_*gcp* [[[$iterm getInst] getMaster] getName]]} {
                incr others
            }
        }
        if {$others <= 1} {
            set branching 0
        }
    }
    set next_trunk [expr {$trunk && !$branching}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set output [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
            set fanout [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] - 1}]
            if {$gate ne "-"} {
                set class lower
            } elseif {$next_trunk} {
                set class trunk
            } else {
                set class upper
            }
            dict incr counts $class
            puts $cells "[$inst getName]\t$master\t$class\t$gate\t[expr {$depth + 1}]\t$fanout\t$driver"
            if {$output ne "NULL"} {
                lappend work [list $output $gate [expr {$depth + 1}] $next_trunk]
            }
        } elseif {[string match sg13g2_*gcp* $master] && $mterm eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            set fanout [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] - 1}]
            dict incr counts gate
            puts $cells "[$inst getName]\t$master\tgate\t$gate\t[expr {$depth + 1}]\t$fanout\t$driver"
            if {$output ne "NULL"} {
                puts $gates "[$inst getName]\t[$output getName]\t$gate\t[expr {$depth + 1}]"
                lappend work [list $output [$inst getName] [expr {$depth + 1}] 0]
            }
        } else {
            dict incr counts sinks
            puts $sinks "[$inst getName]\t$mterm\t$master\t$gate"
        }
    }
}
close $cells
close $gates
close $sinks
puts "clock structure: $counts"

# origins of the cells that the flow added: a netlist cell's name holds its unit's path or a "$"
proc netlist_cell {inst} {
    set name [$inst getName]
    return [expr {[string first . $name] >= 0 || [string first \$ $name] >= 0}]
}
set origins [open $out/origins.tsv w]
puts $origins "instance\torigin"
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [netlist_cell $inst]} {
        continue
    }
    incr added
    set origin -
    set current $inst
    for {set step 0} {$step < 20} {incr step} {
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set output [[$iterm getNet] getFirstOutput]
                if {$output ne "NULL"} {
                    set driver [$output getInst]
                    break
                }
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[netlist_cell $driver]} {
            set origin [$driver getName]
            break
        }
        set current $driver
    }
    puts $origins "[$inst getName]\t$origin"
}
close $origins
puts "origins: $added added cells traced"
