set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "$views/work"}]
set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/vdll_top.lef"}]
set early [expr {[info exists ::env(VIEWS_LIBERTY_EARLY)] ? $::env(VIEWS_LIBERTY_EARLY) : "$views/vdll_top_${corner}_early.lib"}]
set late [expr {[info exists ::env(VIEWS_LIBERTY_LATE)] ? $::env(VIEWS_LIBERTY_LATE) : "$views/vdll_top_${corner}_late.lib"}]

# models read as the chip reads them, early for min and late for max analysis
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $lef
read_liberty -min $early
read_liberty -max $late
set master [[ord::get_db] findMaster vdll_top]
if {$master eq "NULL"} {
    puts "Error: $lef holds no vdll_top"
    exit 1
}

# wrapper with every signal pin on a port of its own name
set buses {}
set bits {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set buses $name [string tolower [$mterm getIoType]]
    if {$index ne ""} {
        dict lappend bits $name $index
    }
}
set declarations {}
set connections {}
dict for {name direction} $buses {
    set range ""
    if {[dict exists $bits $name]} {
        set indices [lsort -integer [dict get $bits $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
set wrapper $work/wrapper.v
set handle [open $wrapper w]
puts $handle "module vdll_wrapper ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  vdll_top u_block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design vdll_wrapper

set facts [open $work/readback_$corner.tsv w]

# abstract as read
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}
lassign [$master getOrigin] x y
puts $facts "die\t[um $x]\t[um $y]\t[um [$master getWidth]]\t[um [$master getHeight]]"
foreach mterm [$master getMTerms] {
    puts $facts "port\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]"
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            puts $facts [join [list shape [$mterm getName] [[$box getTechLayer] getName] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
        }
    }
}
foreach box [$master getObstructions] {
    puts $facts [join [list obstruction [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}

# model as read, on the same paths and in the same terms as the block's own figures
# The clock is propagated, as the chip will time it. With an ideal clock OpenSTA takes the model's clock
# tree arcs as the offset of the block's registers from the ideal edge and shifts every arc by them.
create_clock -name clk_core -period 7.27 [get_ports clk_core]
set_propagated_clock [all_clocks]
set input [get_ports {fe_sample_i[0]}]
set output [get_ports {s_axi_rdata[0]}]
set forwarded [get_ports clk_ctrl_out]
set_input_delay 0 -clock clk_core $input
set_output_delay 0 -clock clk_core $output
set_output_delay 0 -clock clk_core $forwarded
set_load 0.010 [list $output $forwarded]

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $ends] != 1} {
        puts "Error: no $side path $args"
        exit 1
    }
    return [lindex $ends 0]
}
set period [get_property [get_clocks clk_core] period]
set setup [expr {$period - [sta::time_sta_ui [[worst max -from $input] slack]]}]
set hold [expr {-[sta::time_sta_ui [[worst min -from $input] slack]]}]
set latest [sta::time_sta_ui [[worst max -to $output] data_arrival_time]]
set earliest [sta::time_sta_ui [[worst min -to $output] data_arrival_time]]
set rise [sta::time_sta_ui [[worst max -rise_to $forwarded] data_arrival_time]]
set rise_early [sta::time_sta_ui [[worst min -rise_to $forwarded] data_arrival_time]]
set fall [expr {[sta::time_sta_ui [[worst max -fall_to $forwarded] data_arrival_time]] - $period / 2}]
set fall_early [expr {[sta::time_sta_ui [[worst min -fall_to $forwarded] data_arrival_time]] - $period / 2}]
report_checks -from $input -path_delay min_max
report_checks -to $output -path_delay min_max

puts $facts "setup\tfe_sample_i\[0\]\t[format %.4f $setup]"
puts $facts "hold\tfe_sample_i\[0\]\t[format %.4f $hold]"
puts $facts "clock_to_output\ts_axi_rdata\[0\]\t[format %.4f $latest]"
puts $facts "clock_to_output_early\ts_axi_rdata\[0\]\t[format %.4f $earliest]"
puts $facts "forwarded_rise\tclk_ctrl_out\t[format %.4f $rise]"
puts $facts "forwarded_fall\tclk_ctrl_out\t[format %.4f $fall]"
puts $facts "forwarded_rise_early\tclk_ctrl_out\t[format %.4f $rise_early]"
puts $facts "forwarded_fall_early\tclk_ctrl_out\t[format %.4f $fall_early]"
close $facts
