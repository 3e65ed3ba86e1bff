set corners {SS FF}
source flow/setup.tcl

# EXTRACTION
# extract_parasitics rewrites the wires it measures and loses the router's
# patches, so a routed database is extracted in a session of its own that
# writes only a SPEF. The stage runs itself again with ECO_EXTRACT set for it.
if {[info exists ::env(ECO_EXTRACT)]} {
    lassign $::env(ECO_EXTRACT) database spef
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    exit
}
proc extract {database spef} {
    set ::env(ECO_EXTRACT) [list $database $spef]
    exec openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
    unset ::env(ECO_EXTRACT)
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

read_db $out/5_route.odb
source flow/settings.tcl
source flow/reports.tcl
set block [ord::get_db_block]

# Fillers are placed only by the final stage.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        fail "5_route.odb holds filler cells"
    }
}

# TIMING BEFORE REPAIR
extract $out/5_route.odb $out/5_eco_before.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
# The flow's extra hold margin at the SRAM clock pins covers the error of
# the estimates before routing. The ECO works on extracted wires, so the
# SRAMs are timed with the clock's own uncertainty, as in sign-off.
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && is_clock == 1"]
stage_report 5_eco_before_repair

# THRESHOLD SWAPS
# The kit's LVT, RVT and SLVT cells differ only in their implant, so a swap
# between them leaves every pin and wire where it was. Setup and hold are
# first mended this way: a cell on a failing setup path moves one step
# faster (RVT to LVT, LVT to SLVT) if its hold slack allows, and one on a
# failing hold path one step slower if its setup slack allows. Clock gates,
# the clock tree and the reset synchronizers keep their cells.
set swap_margin 5.0
set guard 30.0
proc swapped_master {cell step} {
    set name [get_property $cell ref_name]
    if {[regexp {^(DFF|ICG|TAP|FILL|DECAP)} $name]} { return "" }
    if {[string match SDF* $name] && $step > 0} { return "" }
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} { return "" }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index > 2} { return "" }
    return "$base[lindex $order $index]"
}

# Cells of a path's data part, from the endpoint back to the launching
# register or port. A scan path from one register's output to the next one's
# scan input has no cell between them, so the launching scan register is
# taken as well and may only be slowed.
proc data_cells {path_end} {
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} break
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend cells [$pin instance]
            break
        }
        if {[regexp {^(DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} break
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} { set output [$term getNet] }
        }
        if {$output eq "" || [$output getSigType] eq "CLOCK"} break
        set cell [$pin instance]
        if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
    }
    return $cells
}

proc pin_slack {cell side} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set swaps 0
foreach {side step other} {max 1 min min -1 max} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set ends [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 -slack_max $swap_margin]
        if {![llength $ends]} break
        # Paths found before a swap are stale after it, so the cells are
        # gathered first.
        set cells {}
        foreach path_end $ends {
            foreach cell [data_cells $path_end] {
                if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
            }
        }
        set changed 0
        foreach cell $cells {
            set master [swapped_master $cell $step]
            if {$master eq "" || [pin_slack $cell $other] < $guard} continue
            replace_cell $cell $master
            incr changed
        }
        incr swaps $changed
        puts "eco: $side pass $pass, [llength $ends] endpoints under $swap_margin ps, $changed cells swapped"
        if {$changed == 0} break
    }
}
puts "eco: $swaps threshold swaps"


# STATE BEFORE REPAIR
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $states
}
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set cells_before [cell_states $block]
set pins_before [net_pins $block]

# REPAIR
# Nets the repair changes are timed on global route estimates until the
# route is extracted again. The incremental session must be open before
# repair_timing, which crashed in the router's pin grid without it. Hold is
# mended by buffers only, to the same 5 ps as the swaps, so that the fast
# corner keeps a margin over the extracted timing. Setup is repaired without
# margin.
set hold_margin 5.0
global_route -start_incremental
# The extracted route can leave a few long wires over the slew limit at SS
# that the placement estimates missed (two nets on the r13 layout, three pins
# on the first r19 layout of revision 1.2), so the electrical repair runs
# once more on the extracted route.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# LEGALISATION
# Every cell the repair left as it was is locked, so that detailed placement
# moves only new and resized cells and the routed wires stay valid.
set cells_after [cell_states $block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# New cells keep a site clear on either side. In r05 a hold buffer legalized
# against a corner-turn flop left the flop's D pin without an access point
# (DRT-1231) after 28 minutes of routing.
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $cells_before [$inst getName]] ? [continue] : [$inst getName]}}]
if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_eco_congestion.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
require_supplies

# CHANGES
set cells_after [cell_states $block]
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $cells_before $name] ne $state} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} { incr removed }
}

# WIRES TO REROUTE
# Every net whose pins changed, moved or are new loses its wire.
set rerouted 0
dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets to route"

# DETAILED ROUTE
# The clock nets carry the tree builder's double-spacing rule. Read back from
# the routed database, their wires break it at cell pins and rails (352 of
# the 355 markers that the router found on the untouched r06 route, none
# under the technology rules), so from its third iteration the router rips
# up routed nets there, and it stopped twice on a pin left without an access
# point (DRT-1231, runs r05 and r06). The ECO routes no clock net, so the rule
# is dropped first.
set rule_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rule_nets
    }
}
puts "eco: double-spacing rule dropped from $rule_nets routed nets"

# Should the router still stop on a pin without access point, that net loses
# its wire as well and the route is run again. The router sweeps the whole
# block even for a few nets, so it runs only when a net lost its wire.
file delete -force $out/5_eco_drc.rpt
set attempts 0
while {$rerouted > 0 && [catch {tee -variable messages [list detailed_route -output_drc $out/5_eco_drc.rpt -verbose 1]} error]} {
    if {![regexp {Pin (\S+) does not have access point} "$messages $error" -> pin_name] || [incr attempts] > 2} {
        fail "detailed_route: $error"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "detailed_route: no net found on $pin_name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
    puts "eco: rerouting [[$iterm getNet] getName] for pin access at $pin_name"
}

# Markers, and the nets that they name, in the router's report
proc route_markers {report} {
    set markers 0
    set nets {}
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            set line [string trim $line]
            if {[string match "violation type*" $line]} { incr markers }
            if {[string match "srcs:*" $line]} {
                foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                    lappend nets $name
                }
            }
        }
        close $file
    }
    return [list $markers [lsort -unique $nets]]
}

# An incremental route does not rip up the nets beside a rerouted one, and
# the 2.0 layout of run r13 kept five shorts with them through every
# iteration. Each net that a marker names loses its wire, and the route runs
# again, twice at most.
lassign [route_markers $out/5_eco_drc.rpt] markers marked_nets
set rounds 0
while {$markers > 0 && $rounds < 2} {
    foreach name $marked_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "detailed_route: marker on unknown net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $markers markers left, rerouting [llength $marked_nets] nets: $marked_nets"
    incr rerouted [llength $marked_nets]
    file delete -force $out/5_eco_drc.rpt
    detailed_route -output_drc $out/5_eco_drc.rpt -verbose 1
    lassign [route_markers $out/5_eco_drc.rpt] markers marked_nets
    incr rounds
}
puts "eco: detailed route left $markers violations"

# ANTENNAS
tee -variable messages [list check_antennas -report_file $out/5_eco_antenna.rpt]
if {![regexp {Found 0 net violations} $messages] || ![regexp {Found 0 pin violations} $messages]} {
    fail "check_antennas reports violations or did not run"
}

write_db $out/5_eco.odb

# TIMING AFTER REPAIR
extract $out/5_eco.odb $out/5_eco.spef
stage_report 5_eco_after_repair

# SUMMARY
set file [open $out/5_eco_before_repair_report.txt]
set before [lsearch -all -inline -regexp [split [read $file] "\n"] {^\S+\s+(setup|hold)\s+worst}]
close $file
set file [open $out/5_eco_after_repair_report.txt]
set after [string trim [read $file]]
close $file
set file [open $out/5_eco_report.txt w]
puts $file "before repair (5_route.odb, extracted)"
puts $file [join $before "\n"]
puts $file "after repair (5_eco.odb, extracted)"
puts $file $after
puts $file "threshold swaps $swaps"
puts $file "cells added $added, resized $resized, moved $moved, removed $removed"
puts $file "nets routed again $rerouted, violations left $markers"
close $file
