proc stop {message} {
    puts stderr "check_models: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

# TOLERANCE
# The model's checks are scalars taken with an ideal edge at the pin, where
# the flat design has the BUFx2 driver's slew. Its clock-to-output tables
# are read at a lumped load and take the 5% derate as one arc, while the
# flat design works through the RC network of each port's net. On r06 these
# left every port within 9.9 ps (the ring outputs at SS are the largest),
# and 12 ps leaves room for a changed layout. A lost derate (20 to 35 ps on
# the inputs), the clock driver counted into the arcs (25 ps), a wrong
# corner or a missing early output arc (14 to 190 ps of hold) exceed it.
set tolerance 12.0

# INPUTS
set platform [setting FLOW_HOME]/platforms/asap7
set lef [setting MODEL_LEF]
set ports_dir [setting MODEL_PORTS_DIR]
set work [setting MODEL_WORK]
set corners {SS FF}
set models {}
foreach corner $corners {
    dict set models $corner [setting MODEL_$corner]
}
foreach path [list $lef {*}[dict values $models]] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}
file mkdir $work

# LAYOUT VIEW
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $lef
} message]} {
    stop "cannot read the LEF: $message"
}
set master [[ord::get_db] findMaster nantahala_dql]
if {$master eq "NULL"} {
    stop "$lef holds no macro nantahala_dql"
}

# TIMING MODELS
# The driver cell of the port budgets comes from the kit at each corner.
define_corners {*}$corners
foreach corner $corners {
    if {[catch {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner [dict get $models $corner]
    } message]} {
        stop "cannot read the $corner Liberty: $message"
    }
}

# ONE-INSTANCE TOP
# Every signal pin of the LEF becomes a port of the same name.
set widths {}
set directions {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [string tolower [$mterm getIoType]]
}
set top_file $work/model_top.v
set file [open $top_file w]
puts $file "module model_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "    [dict get $directions $name] $range$name;"
}
set connections {}
foreach name [dict keys $widths] {
    lappend connections ".$name\($name\)"
}
puts $file "    nantahala_dql u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
if {[catch {
    read_verilog $top_file
    link_design model_top
} message]} {
    stop "cannot link the one-instance top: $message"
}

# CLOCKS AND PORT CONDITIONS
# As in the functional constraints, with the grade's period and budgets and
# the same derates.
source constraints/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Pattern, clock, budget in ps and whether it counts from the mean clock
# arrival. The first pattern that matches a port applies.
set budgets [list \
    {rst_n}          clk      0                              0 \
    {ring_rst_n}     ring_clk 0                              0 \
    {scan_en}        clk      0                              0 \
    {test_mode}      clk      0                              0 \
    {fill_*}         clk      $fill_budget                   1 \
    {desc_*}         clk      $desc_budget                   1 \
    {op_*}           clk      $op_budget                     1 \
    {ring_in_*}      ring_clk 2000                           1 \
    {ring_out_*}     ring_clk 2000                           1 \
    {scan_in\[15\]}  ring_clk 2000                           1 \
    {scan_out\[15\]} ring_clk 2000                           1 \
    {scan_*}         clk      [expr {0.4 * $core_period}]    1 \
]
set clock_ports {clk ring_clk}

# scan_en and test_mode are held by case analysis in func, and their arcs
# come from a session with both free and without derates. They must have
# arcs, and their slacks are shown beside the flat ones.
set static_ports {scan_en test_mode}
set timed {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $supplies} continue
    set found 0
    foreach {pattern clock budget referenced} $budgets {
        if {[string match $pattern $name]} {
            dict set timed $name [list [get_property $port direction] $clock $budget $referenced]
            set found 1
            break
        }
    }
    if {!$found} {
        stop "port $name has no budget"
    }
}

# FLAT SLACKS
# One table per corner from the final layout with that corner's SPEF: the
# clock arrival at each reference register and the worst setup and hold
# slack of every port. A model cannot show where the mean clock arrival
# lies, so the budgets here count from the arrival in the table.
proc read_flat {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set table {}
    foreach line $lines {
        if {[regexp {^reference (\S+) \S+ ([-0-9.]+) ([-0-9.]+)$} $line -> clock late early]} {
            dict set table reference $clock [list $late $early]
        } elseif {[regexp {^port (\S+) (input|output) (\S+) (\S+)$} $line -> name direction setup hold]} {
            dict set table port $name [list $setup $hold]
        } else {
            stop "$path: cannot read line '$line'"
        }
    }
    foreach key {reference port} {
        if {![dict exists $table $key]} {
            stop "$path has no $key lines"
        }
    }
    return $table
}

# worst model slack of every endpoint at one corner, over all clock groups
proc endpoint_slacks {corner check} {
    tee -quiet -variable text [list report_checks -corner $corner -path_delay $check -format end \
        -group_path_count 100000 -endpoint_path_count 1 -digits 3]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \([^)]*\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
    }
    return $slacks
}

# TIMING AT EACH CORNER
set failures 0
set compared 0
set worst 0.0
set largest {}
puts [format "%-20s %-6s %-5s %10s %10s %8s" port corner check model flat difference]
foreach corner $corners {
    set flat [read_flat $ports_dir/ports_$corner.txt]
    dict for {name entry} $timed {
        lassign $entry direction clock budget referenced
        set late 0.0
        set early 0.0
        if {$referenced} {
            if {![dict exists $flat reference $clock]} {
                stop "ports_$corner.txt has no reference arrival for $clock"
            }
            lassign [dict get $flat reference $clock] late early
        }
        set port [get_ports $name]
        if {$direction eq "input"} {
            set_input_delay -clock $clock -max [expr {$budget + $late}] $port
            set_input_delay -clock $clock -min $early $port
        } else {
            set_output_delay -clock $clock -max [expr {$budget - $late}] $port
            set_output_delay -clock $clock -min [expr {-$early}] $port
        }
    }
    foreach check {max min} column {0 1} label {setup hold} {
        set slacks [endpoint_slacks $corner $check]
        dict for {name entry} $timed {
            set direction [lindex $entry 0]
            set endpoint [expr {$direction eq "input" ? "u_block/$name" : $name}]
            if {![dict exists $flat port $name]} {
                puts "$name: not in the flat table at $corner"
                incr failures
                continue
            }
            set reference [lindex [dict get $flat port $name] $column]
            if {![dict exists $slacks $endpoint]} {
                puts "$name: no $label arc at $corner"
                incr failures
                continue
            }
            set slack [dict get $slacks $endpoint]
            if {$reference eq "none"} {
                puts "$name: the flat design has no $label path at $corner, the model has $slack ps"
                incr failures
                continue
            }
            if {$name in $static_ports} {
                puts [format "%-20s %-6s %-5s %10.1f %10.1f %8s  not compared" $name $corner $label $slack $reference -]
                continue
            }
            set difference [expr {$slack - $reference}]
            incr compared
            if {abs($difference) > abs($worst)} {
                set worst $difference
            }
            set key "$corner $label"
            if {![dict exists $largest $key] || abs($difference) > abs([lindex [dict get $largest $key] 1])} {
                dict set largest $key [list $name $difference]
            }
            if {abs($difference) > $tolerance} {
                puts [format "%-20s %-6s %-5s %10.1f %10.1f %8.1f  over %.0f ps" $name $corner $label $slack $reference $difference $tolerance]
                incr failures
            }
        }
    }
}

# VERDICT
dict for {key entry} $largest {
    puts [format "largest difference at %-9s %6.1f ps (%s)" $key [lindex $entry 1] [lindex $entry 0]]
}
puts [format "check_models: %d port slacks compared, largest difference %.1f ps, tolerance %.0f ps" $compared $worst $tolerance]
if {$failures} {
    puts "MODEL CHECK FAIL: $failures problems"
    exit 1
}
puts "MODEL CHECK PASS"
