set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
source flow/setup.tcl
set handoff $out/handoff
read_db $out/6_final.odb
read_spef $handoff/${top}_$corner.spef

# FUNCTIONAL MODE
# The clocks are propagated through the routed tree, so the model's arcs
# carry its insertion delay.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The reset pins lose their bound and hold exception here, so that the model
# has setup and hold arcs to the first synchronizer stage. The integrator
# decides how to time an asynchronous pin.
unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

# TIMING MODEL
# The timer's model is written aside and the view only at the end, so that a
# failed run leaves no view behind.
set model $handoff/${top}_$corner.lib
set raw_model $out/handoff_raw_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $raw_model

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# start and end of a pin's group, braces included
proc pin_group {text name} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
        return {}
    }
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    return [list $start $index]
                }
            }
        }
    }
    return {}
}

# SLACKS AT THE PORTS
# write_timing_model sets the derates aside, so its setup and hold values
# leave out the 5% on the paths inside the block. The slacks of the inputs
# are taken with and without the derates, and the slack lost to them is
# added to the checks. The top's own derates then apply to the model's delay arcs alone,
# as they do to any cell.
set static_ports {scan_en test_mode}
set skipped [concat $static_ports VDD VSS]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# {port {setup_rise setup_fall hold_rise hold_fall}}, empty where no path
proc port_slacks {ports skipped} {
    set slacks {}
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $skipped} continue
        set values {}
        foreach check {max min} {
            foreach edge {rise fall} {
                set slack [get_property $port slack_${check}_$edge]
                lappend values [expr {[finite $slack] ? $slack : ""}]
            }
        }
        dict set slacks $name $values
    }
    return $slacks
}

set derated [port_slacks [all_inputs] $skipped]
unset_timing_derate
set nominal [port_slacks [all_inputs] $skipped]

# The model has one clock-to-output table, the latest. With the outputs
# held to their clock edge and no uncertainty, the slacks give the earliest
# and latest arrival of each output without derates, and their spread
# gives a second table for hold at the top.
set text [read_text $raw_model]
set output_clocks {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set span [pin_group $text $name]
    if {[llength $span] && [regexp {related_pin : "(\w+)";} [string range $text {*}$span] -> clock]} {
        dict set output_clocks $name $clock
        set_output_delay 0 -clock $clock $port
    }
}
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
}
set output_spread {}
dict for {name clock} $output_clocks {
    set slacks [port_slacks [get_ports $name] {}]
    lassign [dict get $slacks $name] late_rise late_fall early_rise early_fall
    set period [get_property [get_clocks $clock] period]
    set values {}
    foreach late [list $late_rise $late_fall] early [list $early_rise $early_fall] {
        lappend values [expr {$late ne "" && $early ne "" ? $period - $late - $early : ""}]
    }
    dict set output_spread $name $values
}

# TEST INPUTS
# Case analysis leaves scan_en and test_mode without arcs. A second model
# with both free gives their arcs, which replace the empty pin groups. Their
# checks stay without derates.
unset_case_analysis [get_ports $static_ports]
set test_model $out/handoff_test_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $test_model

# the timing groups of a pin's group, one level of nesting inside each
proc timing_groups {group} {
    return [regexp -all -inline {\n\s*timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}} $group]
}

# adds an offset to every number of a table's values
proc shift_table {timing table offset} {
    set pattern [string map [list TABLE $table] {TABLE\([^)]*\) *\{[^{}]*values\("([^"]*)"\)}]
    if {![regexp -indices $pattern $timing -> numbers]} {
        fail "no $table table in a timing group"
    }
    set shifted {}
    foreach number [split [string range $timing {*}$numbers] ,] {
        lappend shifted [format %.5f [expr {[string trim $number] + $offset}]]
    }
    return [string replace $timing {*}$numbers [join $shifted ,]]
}

set test_text [read_text $test_model]
file delete $test_model

# DERATED CHECKS
set corrected 0
dict for {name values} $derated {
    set span [pin_group $text $name]
    if {![llength $span]} {
        fail "no pin $name in $raw_model"
    }
    set group [string range $text {*}$span]
    set new_group $group
    foreach timing [timing_groups $group] {
        if {![regexp {timing_type : (\w+);} $timing -> type]} {
            fail "$name has a timing group without a type"
        }
        set losses {}
        foreach derated_slack $values nominal_slack [dict get $nominal $name] {
            lappend losses [expr {$derated_slack ne "" && $nominal_slack ne "" ? $nominal_slack - $derated_slack : ""}]
        }
        switch -- $type {
            setup_rising {
                lassign $losses rise fall
            }
            hold_rising {
                lassign [lrange $losses 2 3] rise fall
            }
            default {
                fail "$name has a $type arc"
            }
        }
        set new_timing $timing
        foreach table {rise_constraint fall_constraint} loss [list $rise $fall] {
            if {$loss eq ""} {
                fail "$name has a $type arc but no $table slack at its port"
            }
            set new_timing [shift_table $new_timing $table $loss]
        }
        set new_group [string map [list $timing $new_timing] $new_group]
        incr corrected
    }
    set text [string replace $text {*}$span $new_group]
}

# EARLY OUTPUT ARCS
# A copy of each clock-to-output group, earlier by the spread of the port's
# arrivals. The timer takes the earliest arc for hold and the latest for
# setup, but it keeps only one arc between two pins unless their conditions
# differ. The copy is therefore written twice, once for each value of
# scan_en, so that one stays whatever case analysis the top sets.
set copied 0
dict for {name values} $output_spread {
    set span [pin_group $text $name]
    if {![llength $span]} {
        fail "no pin $name in $raw_model"
    }
    set group [string range $text {*}$span]
    set new_group $group
    foreach timing [timing_groups $group] {
        if {![regexp {timing_type : rising_edge;} $timing]} {
            fail "$name has an arc other than rising_edge"
        }
        lassign $values rise fall
        if {$rise eq "" || $fall eq ""} {
            fail "$name has a clock-to-output arc but no arrival at its port"
        }
        set early [shift_table [shift_table $timing cell_rise [expr {-$rise}]] cell_fall [expr {-$fall}]]
        set copies $timing
        foreach condition {scan_en !scan_en} {
            append copies [string map [list "timing_type : rising_edge;" \
                "timing_type : rising_edge;\n        when : \"$condition\";"] $early]
        }
        set new_group [string map [list $timing $copies] $new_group]
        incr copied
    }
    set text [string replace $text {*}$span $new_group]
}

# STATIC INPUTS
foreach port $static_ports {
    set old [pin_group $text $port]
    set new [pin_group $test_text $port]
    if {![llength $old] || ![llength $new]} {
        fail "no pin $port in the models"
    }
    set group [string range $test_text {*}$new]
    if {![regexp {setup_rising} $group] || ![regexp {hold_rising} $group]} {
        fail "$port has no setup and hold arcs even without case analysis"
    }
    set text [string replace $text {*}$old $group]
}

# SUPPLY PINS
# The timer writes VDD and VSS as signal inputs. They become supply pins.
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set span [pin_group $text $supply]
    if {![llength $span]} {
        fail "no pin $supply in $raw_model"
    }
    set text [string replace $text {*}$span "pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : $supply;\n    \}"]
}
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)} $text -> supply_volts]} {
    fail "no nom_voltage in $raw_model"
}
regsub {\n(\s*nom_voltage\s*:)} $text "\n  voltage_map (VDD, $supply_volts);\n  voltage_map (VSS, 0.0);\n\\1" text

# AREA
# The timer writes the cells' area without its closing semicolon. The
# footprint is the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set footprint [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {![regsub {\n(\s*)area : [0-9.]+ *;?\s*\n} $text [format "\n\\1area : %.3f ;\n" $footprint] text]} {
    fail "no cell area in $raw_model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $raw_model
puts "handoff_model: $model written, $corrected checks derated, $copied early output arcs, area [format %.3f $footprint] um2"
