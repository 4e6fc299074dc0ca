source flow/setup.tcl

# constraints match the netlist
# the SDC is read again with its messages captured, and any warning (a name that matches nothing, an
# object list left empty) stops the flow
utl::teeStringBegin
source $::env(BLOCK_SDC_FILE)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages warning]} {
    error "constraints: $warning"
}

# every endpoint constrained
# OpenSTA lists an input or endpoint that only a set_max_delay bounds, and the port that carries a
# forwarded clock, so those two kinds are let through and everything else it lists stops the flow
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[get_full_name [get_property $clock sources]]
}
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set problems {}
set category ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> category]} {
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $name in $clock_sources} {
        continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] && [get_property $object slack_max] < 1e29} {
        continue
    }
    lappend problems "$category $name"
}
if {[llength $problems]} {
    error "check_setup: [join $problems {; }]"
}
