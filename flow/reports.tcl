# SLACK BY CORNER
# Worst setup and hold slack and setup TNS of each loaded corner, in ps.
proc corner_slacks {file} {
    global corners
    foreach corner $corners {
        foreach {side label} {max setup min hold} {
            set worst ""
            set total 0.0
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set slack [$path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                set total [expr {$total + $slack}]
            }
            if {$worst eq ""} {
                set worst none
                foreach path [find_timing_paths -path_delay $side -scenes $corner] {
                    if {$worst eq "none" || [$path slack] < $worst} { set worst [$path slack] }
                }
            }
            if {$worst ne "none"} { set worst [format %.1f [sta::time_sta_ui $worst]] }
            set line [format "%-4s %-6s worst %8s  tns %10.1f" $corner $label $worst [sta::time_sta_ui $total]]
            puts $line
            puts $file $line
        }
    }
}

# CLOCK TARGETS
# Insertion delay is the mean arrival at the registers' clock pins, skew the
# spread of those arrivals. Registers on port paths are held to the
# specification's 46.9 ps (5% of the period) from the mean.
proc sequential {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]}]
}
proc clock_targets {file} {
    global corners
    set block [ord::get_db_block]

    # Registers are found through the combinational logic at each port,
    # forward from inputs and backward from outputs.
    set port_registers {}
    set skip {clk ring_clk rst_n ring_rst_n scan_en test_mode}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND}} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set frontier [list [$bterm getNet]]
        set seen {}
        while {[llength $frontier]} {
            set frontier [lassign $frontier net]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$input == [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[sequential $inst]} {
                    dict set port_registers [string map {\\ ""} [$inst getName]] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] == $input && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        lappend frontier [$other getNet]
                    }
                }
            }
        }
    }

    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        foreach corner $corners {
            set times {}
            set port_times {}
            dict for {pin by_corner} $pins {
                if {![dict exists $by_corner $corner]} continue
                set time [sta::time_sta_ui [dict get $by_corner $corner]]
                lappend times $time
                if {[dict exists $port_registers [string map {\\ ""} [get_full_name [$pin instance]]]]} {
                    lappend port_times [list $time [get_full_name $pin]]
                }
            }
            if {![llength $times]} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
            set worst 0.0
            set worst_pin "none"
            foreach entry $port_times {
                lassign $entry time pin
                if {abs($time - $mean) > $worst} {
                    set worst [expr {abs($time - $mean)}]
                    set worst_pin $pin
                }
            }
            set line [format "%-8s %-4s registers %5d  insertion %6.1f  min %6.1f  max %6.1f  spread %6.1f  port registers %4d  worst off mean %5.1f (%s)" \
                $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread \
                [llength $port_times] $worst $worst_pin]
            puts $line
            puts $file $line
        }
    }
}

# STAGE REPORT
proc stage_report {name} {
    global out
    set file [open $out/${name}_report.txt w]
    corner_slacks $file
    clock_targets $file
    close $file
    report_clock_skew -setup
    report_clock_skew -hold
    report_design_area
}
