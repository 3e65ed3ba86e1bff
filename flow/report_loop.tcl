set corners {SS TT FF}
source flow/setup.tcl
read_db $out/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $out/handoff/${top}_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# The failing demonstration adds a multicycle path on the loop here.
if {[info exists ::env(LOOP_EXTRA_SDC)]} {
    read_constraints $::env(LOOP_EXTRA_SDC)
}
set stem [expr {[info exists ::env(LOOP_STEM)] ? $::env(LOOP_STEM) : "$out/6_final_loop"}]

# THE WINDOW REQUEST LOOP
# The occupancy and fit registers, the context flag that picks the fit, and
# the pointer with its copies in the untransposed engine, and the code
# banks' address and chip-enable pins.
set loop_patterns {
    u_unpack.reserved* u_unpack.landed_count* u_unpack.head_valid* u_unpack.head_keep* u_unpack.head_pop*
    u_unpack.fit_context* u_unpack.fit_head* u_unpack.from_context* u_unpack.request_pointer* u_unpack.write_slot*
    u_unpack.g_list*pointer_above* u_unpack.g_funnel*select*
}
set loop_registers [get_cells $loop_patterns]
# D pins only, since the scan inputs carry the chains, not the loop
set loop_inputs [get_pins -of_objects $loop_registers -filter "name == D"]
set bank_pins [get_pins {u_wbuf.u_bank*.u_macro/addr_in* u_wbuf.u_bank*.u_macro/ce_in}]
if {[llength $loop_registers] == 0 || [llength $bank_pins] == 0} {
    fail "the loop's registers or the bank pins match nothing"
}
set period_ps [get_property [get_clocks clk] period]
set report $stem.txt
set summary ${stem}_summary.txt

# EXCEPTIONS
# as the timer holds them, with any that names the engine or the banks
set exceptions_sdc ${stem}_exceptions.sdc
write_sdc -no_timestamp $exceptions_sdc
set file [open $exceptions_sdc]
set commands [regsub -all {\\\n} [read $file] " "]
close $file
set exception_count 0
set naming {}
foreach command [split $commands "\n"] {
    if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)} $command -> kind]} continue
    incr exception_count
    if {[regexp {u_unpack|u_wbuf} $command]} {
        lappend naming $kind
    }
}

# PATHS
# The worst path to every endpoint of each part at each corner, read from the
# timer's report. A set_max_delay would leave it without a capture edge, a
# multicycle path would move that edge off one period after the launch, and
# a false path would drop it. The summary shows the worst path of each part.
proc path_fields {text} {
    set edges {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock clk \(rise edge\)} $line -> time]} {
            lappend edges $time
        }
    }
    if {![regexp {^\s*(\S+)} $text -> startpoint]
            || ![regexp {[v^] (\S+) \([^)]*\)\s*\n\s*[-0-9.]+\s+data arrival time} $text -> endpoint]
            || ![regexp {Path Group: (\S+)} $text -> group]
            || ![regexp {\n\s*([-0-9.]+)\s+slack} $text -> slack]} {
        return {}
    }
    return [list $startpoint $endpoint $group $edges $slack]
}

set file [open $summary w]
puts $file [format "%-7s %-6s %-5s %-40s %-42s %7s %7s %7s %5s %s" loop corner check startpoint endpoint \
    launch capture slack paths exception]
set violations 0
foreach {label targets} [list engine $loop_inputs banks $bank_pins] {
    foreach corner $corners {
        foreach check {max min} name {setup hold} {
            tee -quiet -variable text [list report_checks -corner $corner -path_delay $check \
                -from $loop_registers -to $targets -group_path_count 100000 -endpoint_path_count 1 \
                -format full -digits 1]
            set paths [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end]
            if {![llength $paths]} {
                fail "no $name path of the $label loop at $corner"
            }
            set worst {}
            set exceptions {}
            foreach path $paths {
                set fields [path_fields $path]
                if {![llength $fields]} {
                    fail "cannot read a $name path of the $label loop at $corner"
                }
                lassign $fields startpoint endpoint group edges slack
                set cycles [expr {$check eq "max" ? 1 : 0}]
                if {[llength $edges] != 2} {
                    lappend exceptions "$endpoint path delay"
                } elseif {$group ne "clk" || abs([lindex $edges 1] - [lindex $edges 0] - $cycles * $period_ps) > 0.05} {
                    lappend exceptions "$endpoint group $group, edges [join $edges { and }]"
                }
                if {![llength $worst] || $slack < [lindex $worst 4]} {
                    set worst $fields
                }
            }
            lassign $worst startpoint endpoint group edges slack
            lassign $edges launch capture
            puts $file [format "%-7s %-6s %-5s %-40s %-42s %7s %7s %7.1f %5d %s" $label $corner $name \
                $startpoint $endpoint $launch $capture $slack [llength $paths] \
                [expr {[llength $exceptions] ? [join $exceptions "; "] : "none"}]]
            incr violations [llength $exceptions]
            if {$label eq "banks" && $corner eq "SS" && $check eq "max"} {
                set bank_path "Startpoint:[lindex $paths 0]"
            }
        }
    }
}
puts $file "exceptions held by the timer: $exception_count, naming u_unpack or u_wbuf: [llength $naming]"
puts $file [string trim $bank_path]
close $file

# FULL REPORTS
# The worst setup path of each part of the loop at SS, and the ten worst
# endpoints of each at every corner.
set file [open $report w]
close $file
foreach {label targets} [list engine $loop_inputs banks $bank_pins] {
    report_checks -corner SS -path_delay max -from $loop_registers -to $targets -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 >> $report
    foreach corner $corners {
        report_checks -corner $corner -path_delay max -from $loop_registers -to $targets \
            -group_path_count 10 -format end >> $report
    }
}

if {$violations || [llength $naming]} {
    fail "the loop has an exception: see $summary"
}
