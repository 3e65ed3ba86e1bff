set corners {SS FF}
source flow/setup.tcl
read_db $out/3_place.odb
source flow/settings.tcl
source flow/reports.tcl
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the flops. Their clock pins come off here and go onto the
# register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        fail "[$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend srams $inst
}

# CLOCK TREE
# Clock buffers are SLVT. The LVT tree of the first full pass reached 372 ps
# of insertion at SS against the 350 ps limit, and a few hundred buffers are
# a small share of the SLVT allowance.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets

# Each SRAM gets a buffer of its own at its clock pin, driven from the net
# above the nearest leaf of the ungated tree, so that it sits level with
# the leaf buffers. The ungated leaves do not reach the northern banks, and
# a leaf net stretched there put a bank 220 ps behind the flops.
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {![ungated $net]} continue
    lassign [[$driver findITerm Y] getAvgXY] found x y
    lappend leaves [list $driver $x $y]
}
if {![llength $leaves]} {
    fail "no ungated leaf nets in the clock tree"
}
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach entry $leaves {
        lassign $entry driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_$index"]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "cts: %s clock from %s, beside leaf %s %.1f um away" [$inst getName] [$parent getName] \
        [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    incr index
}
detailed_placement

# A bank far from its net's other loads still arrives late through the long
# wire. Its buffer then moves one level up the tree at a time while that
# brings the slow-corner arrival nearer the registers' mean.
proc sram_arrival {inst} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]]
}
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set mean [sta::time_sta_ui [dict get $means SS]]
foreach inst $srams {
    set buffer [[[$inst findITerm clk] getNet] getITerms]
    set buffer [lindex [lmap term $buffer {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    set input [$buffer findITerm A]
    set error [expr {[sram_arrival $inst] - $mean}]
    while {$error > 20.0} {
        set upper ""
        foreach term [[$input getNet] getITerms] {
            if {[$term isOutputSignal]} { set upper [$term getInst] }
        }
        if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} break
        set previous [$input getNet]
        $input disconnect
        $input connect [[$upper findITerm A] getNet]
        estimate_parasitics -placement
        set moved [expr {[sram_arrival $inst] - $mean}]
        if {abs($moved) >= abs($error)} {
            $input disconnect
            $input connect $previous
            estimate_parasitics -placement
            break
        }
        set error $moved
    }
    puts [format "cts: %s clock %+.1f ps from the mean of %.1f ps at SS, from %s" [$inst getName] $error $mean [[$input getNet] getName]]
}

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again now that it is
# built and at_mean_arrival can name a reference register.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
stage_report 4_cts_before_repair
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
global_connect

# CHECKS
check_placement -verbose
require_supplies
require_constrained

# REPORT
estimate_parasitics -placement
stage_report 4_cts

write_db $out/4_cts.odb
