set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
source flow/setup.tcl
read_db $out/6_final.odb
read_spef $out/handoff/${top}_$corner.spef

# FUNCTIONAL MODE
# The reset pins are timed without their exceptions, as in the model.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

set table $::env(HANDOFF_PORTS)
set file [open $table.new w]

# REFERENCE ARRIVALS
# The budgets count from the clock arrival at the register that
# at_mean_arrival chose, late for setup and early for hold.
foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock name
    puts $file [format "reference %s %s %.3f %.3f" $clock $name \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc slack {port check} {
    set value [get_property $port slack_$check]
    return [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "none"}]
}

# PORT SLACKS
set static_ports [get_ports {scan_en test_mode}]
set skipped {scan_en test_mode VDD VSS}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skipped} continue
    puts $file "port $name [get_property $port direction] [slack $port max] [slack $port min]"
}

# TEST INPUTS
# Out of case analysis, with no budget, from the clock edge.
unset_case_analysis $static_ports
set_input_delay 0 -clock clk $static_ports
foreach port $static_ports {
    puts $file "port [get_full_name $port] input [slack $port max] [slack $port min]"
}
close $file
file rename -force $table.new $table
puts "handoff_ports: $table written"
