proc stop {message} {
    puts stderr "check_clocks: $message"
    exit 1
}

source scripts/corner_liberty.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# INPUTS
set database [setting CLOCK_DB ""]
set corner [setting CLOCK_CORNER SS]
set mode [setting CLOCK_MODE func]
set parasitics [setting CLOCK_PARASITICS extract]
set latency_limit [setting CLOCK_LATENCY_LIMIT 350]
set skew_limit [setting CLOCK_SKEW_LIMIT 80]
set work [setting CLOCK_WORK build/checks/clocks]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set label "$corner $mode"

if {$database eq "" || ![file readable $database]} {
    stop "no readable database in CLOCK_DB ($database)"
}
if {$corner ni {SS FF TT}} {
    stop "CLOCK_CORNER is $corner, not SS, FF or TT"
}
if {![file readable constraints/$mode.sdc]} {
    stop "no constraints/$mode.sdc for CLOCK_MODE $mode"
}
foreach value [list $latency_limit $skew_limit] {
    if {![string is double -strict $value]} {
        stop "limit $value is not a number"
    }
}
file mkdir $work

# DATABASE AND LIBERTY
if {[catch {read_db $database} message]} {
    stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set macros [read_corner_liberty $platform $corner $block]

# CONSTRAINTS
# Clocks are propagated before any estimate, which skips ideal clock nets.
if {[catch {read_sdc constraints/$mode.sdc} message]} {
    stop "constraints/$mode.sdc: $message"
}
if {[get_clocks -quiet clk] eq ""} {
    stop "constraints/$mode.sdc defines no clock clk"
}
set_propagated_clock [all_clocks]
# The tree is measured at nominal delays. The SDC's derates are on-chip
# variation margins for the timing checks, not part of the tree's targets.
unset_timing_derate

# PARASITICS
# The register tree is walked up from the clock pins of its leaves, so that
# every net that carries clk can be required to have routed wire.
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pin {CLK A} {
            set input [[$iterm getInst] findITerm $pin]
            if {$input ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return "NULL"
}

set clock_nets {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock == 1"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
        dict set clock_nets [$net getName] $net
        set net [driver_input $net]
    }
}
if {[dict size $clock_nets] == 0} {
    stop "no clock pin in $database"
}

if {$parasitics eq "extract"} {
    set unrouted 0
    dict for {name net} $clock_nets {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    if {$unrouted} {
        stop "$unrouted of [dict size $clock_nets] clock nets in $database have no routed wire, so nothing can be extracted (CLOCK_PARASITICS=placement gives an estimate on a placed database)"
    }
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        stop "extraction failed: $message"
    }
    set spef $work/${corner}_${mode}.spef
    write_spef $spef
    if {[catch {read_spef $spef} message]} {
        stop "cannot read back $spef: $message"
    }
    file delete $spef
    set source "parasitics extracted with $platform/rcx_patterns.rules"
} elseif {$parasitics eq "placement"} {
    source flow/settings.tcl
    estimate_parasitics -placement
    set source "ESTIMATED parasitics from placement, not a sign-off figure"
} elseif {[file readable $parasitics]} {
    if {[catch {read_spef $parasitics} message]} {
        stop "cannot read $parasitics: $message"
    }
    set source "parasitics from $parasitics"
} else {
    stop "CLOCK_PARASITICS is $parasitics, neither extract, placement nor a readable SPEF"
}
puts "clocks $label: $database, $source"

# LATENCY AT EVERY REGISTER
# Latency is the rising arrival at a register clock pin, from the clk port
# at 0.
sta::find_timing_cmd 1
set flops {}
set memories {}
set unclocked {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $macros $instance]} {
        lappend memories [list $arrival $name]
    } else {
        lappend flops [list $arrival $name]
    }
}
if {[llength $unclocked]} {
    puts "clocks $label: no rising clk edge at [llength $unclocked] register clock pins, among them [join [lrange [lsort $unclocked] 0 2] {, }]"
    stop "[llength $unclocked] registers of clk get no rising edge in $mode, so their insertion delay cannot be measured"
}
if {[llength $flops] == 0} {
    stop "no flop is clocked by clk"
}
if {[llength $memories] != [dict size $macros]} {
    stop "clk reaches [llength $memories] of the [dict size $macros] SRAM clock pins"
}

proc summary {entries} {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] low earliest
    lassign [lindex $sorted end] high latest
    set total 0.0
    foreach entry $entries {
        set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / [llength $entries]}]
    return [list $low $mean $high [expr {$high - $low}] $earliest $latest]
}

lassign [summary $flops] low mean high skew earliest latest
puts [format "clocks %s: clk insertion delay at %d flops, nominal: min %.1f, mean %.1f, max %.1f ps; skew %.1f ps" \
    $label [llength $flops] $low $mean $high $skew]
puts "clocks $label: earliest $earliest, latest $latest"
lassign [summary [concat $flops $memories]] all_low all_mean all_high all_skew
puts [format "clocks %s: with the %d SRAM clock pins: min %.1f, mean %.1f, max %.1f ps; skew %.1f ps (not judged)" \
    $label [llength $memories] $all_low $all_mean $all_high $all_skew]
foreach entry [lsort -real -index 0 $memories] {
    puts [format "clocks %s: SRAM %s %.1f ps" $label [lindex $entry 1] [lindex $entry 0]]
}

# VERDICT
set failures {}
if {$high > $latency_limit} {
    lappend failures [format "insertion delay %.1f ps over %s ps" $high $latency_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %s ps" $skew $skew_limit]
}
if {[llength $failures]} {
    puts "clocks $label: FAIL, [join $failures {, }]"
    exit 1
}
puts "clocks $label: pass, limits $latency_limit ps insertion delay and $skew_limit ps skew"
