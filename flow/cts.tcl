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

# CLOCK ROOT OFF THE MACROS' EDGES
# Only in the 1,200 MHz grade. The tree builder put the root buffers of r14
# at the rows' ends beside the code banks, where the rails reach the next
# core strap 7 um away on one side only, and static drop on VSS reached
# 2.13% there. The top five levels of the tree (the root, the tree above the
# registers' subtree and its root), with the dummy loads on their nets, move
# out to 8 um from any macro's side.
if {$::env(CTS_ROOT_OFF_MACROS)} {
    set dbu [$block getDbUnitsPerMicron]
    set keep_out [expr {8 * $dbu}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
    }
    set level_nets [list [$block findNet clk]]
    set top_cells {}
    for {set level 0} {$level < 5} {incr level} {
        set next_nets {}
        foreach net $level_nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
                lappend top_cells $inst
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend next_nets $output }
            }
        }
        set level_nets $next_nets
    }
    foreach inst [lsort -unique $top_cells] {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        foreach box $macro_boxes {
            if {$y + [[$inst getMaster] getHeight] < [$box yMin] || $y > [$box yMax]} continue
            if {$x >= [$box xMax] && $x - [$box xMax] < $keep_out} {
                set x [expr {[$box xMax] + $keep_out}]
            } elseif {$x + $width <= [$box xMin] && [$box xMin] - $x - $width < $keep_out} {
                set x [expr {[$box xMin] - $keep_out - $width}]
            }
        }
        if {$x != [lindex [$inst getLocation] 0]} {
            puts [format "cts: %s moved from %.2f to %.2f um, away from the macros" [$inst getName] \
                [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double($x) / $dbu}]]
            $inst setLocation $x $y
        }
    }
}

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

# CLOCK BALANCE
# The tree builder leaves the clock gates' subtrees 300 to 395 ps deep at SS,
# because it places each gate on the upper tree by an estimate of its
# subtree, and it leaves a few leaf nets that straggle over half the core.
# Long leaf nets are split first. Each clock gate or leaf buffer whose
# registers arrive early then gets delay buffers at its input, and a gate
# that arrives late moves up the tree, until every group sits near a common
# target.
set sink_masters {^(SDF|DFF)}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_index 0

proc tree_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc tree_input {inst} {
    foreach name {A CLK} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
    return ""
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Clock pins of the core clock's registers and SRAMs, each with the cell that
# drives it and the clock gate above it, if any.
proc core_sinks {} {
    global sink_masters
    set sinks {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock == 1"] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {!([$master isBlock] || [regexp $sink_masters [$master getName]])} continue
        if {[$iterm isOutputSignal]} continue
        set driver [tree_driver $iterm]
        if {$driver eq ""} continue
        set gate ""
        set root ""
        set term $iterm
        while {1} {
            set net [$term getNet]
            if {[llength [$net getBTerms]]} {
                set root [[lindex [$net getBTerms] 0] getName]
                break
            }
            set cell [tree_driver $term]
            if {$cell eq ""} break
            if {$gate eq "" && [is_gate $cell]} { set gate $cell }
            set term [tree_input $cell]
            if {$term eq ""} break
        }
        if {$root ne "clk"} continue
        lappend sinks [list $pin $driver $gate]
    }
    return $sinks
}

proc sink_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk SS]]
}

# Mean SS arrival of each group, keyed by the driver or by the gate.
proc group_means {sinks key} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sums {}
    foreach sink $sinks {
        lassign $sink pin driver gate
        set name [expr {$key eq "gate" ? $gate : $driver}]
        if {$name eq ""} continue
        dict lappend sums $name [sink_arrival $pin]
    }
    set means {}
    dict for {name times} $sums {
        dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

proc arrival_spread {sinks} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times [lsort -real [lmap sink $sinks {sink_arrival [lindex $sink 0]}]]
    return [list [lindex $times 0] [lindex $times end] \
        [lindex $times [expr {int(0.98 * ([llength $times] - 1))}]]]
}

proc insert_delay {iterm} {
    global block delay_master delay_index
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $delay_master "clock_delay_$delay_index"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clock_delay_net_$delay_index"]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    incr delay_index
}

# Leaf nets
# A leaf net that spans more than 60 um is cut along its long side into
# pieces of at most 40 um, each with a copy of the leaf buffer at its centre.
# Pieces of equal sink count left a lone far sink on a piece 126 um long in
# run r08, whose clock pin saw 81.7 ps of slew at TT.
set dbu [$block getDbUnitsPerMicron]
set split 0
# The drivers are taken in the order of their names. Database handles hold
# memory addresses, so an order of handles changed from run to run.
foreach name [lsort -unique [lmap sink [core_sinks] {[lindex $sink 1] getName}]] {
    set driver [$block findInst $name]
    if {[is_gate $driver] || ![string match BUF* [[$driver getMaster] getName]]} continue
    set output [[$driver findITerm Y] getNet]
    set loads [lmap term [$output getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}]
    set xs [lmap term $loads {lindex [$term getAvgXY] 1}]
    set ys [lmap term $loads {lindex [$term getAvgXY] 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set span [expr {max($width, $height)}]
    if {$span <= 60.0} continue
    set axis [expr {$width > $height ? 1 : 2}]
    set order [lsort -real -index 0 [lmap term $loads {list [lindex [$term getAvgXY] $axis] $term}]]
    set pieces {}
    set piece {}
    foreach entry $order {
        lassign $entry position term
        if {[llength $piece] && ($position - $piece_start) / $dbu > 40.0} {
            lappend pieces $piece
            set piece {}
        }
        if {![llength $piece]} {
            set piece_start $position
        }
        lappend piece $term
    }
    lappend pieces $piece
    set parent [[tree_input $driver] getNet]
    for {set index 0} {$index < [llength $pieces]} {incr index} {
        set piece [lindex $pieces $index]
        set x [expr {round([tcl::mathop::+ {*}[lmap term $piece {lindex [$term getAvgXY] 1}]] / [llength $piece])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap term $piece {lindex [$term getAvgXY] 2}]] / [llength $piece])}]
        if {$index == 0} {
            $driver setLocation $x $y
            continue
        }
        set copy [odb::dbInst_create $block [$driver getMaster] "clock_split_$split"]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $parent
        set net [odb::dbNet_create $block "clock_split_net_$split"]
        $net setSigType CLOCK
        [$copy findITerm Y] connect $net
        foreach term $piece {
            $term disconnect
            $term connect $net
        }
        incr split
    }
    puts [format "cts: leaf %s spans %.1f um, cut into %d" [$driver getName] $span [llength $pieces]]
}

# Target
set sinks [core_sinks]
lassign [arrival_spread $sinks] earliest latest upper
puts [format "cts: before balancing, %d sinks from %.1f to %.1f ps at SS, 98th percentile %.1f" [llength $sinks] $earliest $latest $upper]
set target [expr {$upper - 25.0}]

# Late gates move up one level at a time while that brings them nearer the target.
dict for {gate mean} [group_means $sinks gate] {
    set input [tree_input $gate]
    set error [expr {$mean - $target}]
    while {$error > 20.0} {
        set upper_cell [tree_driver $input]
        if {$upper_cell eq "" || ![string match BUF* [[$upper_cell getMaster] getName]]} break
        set previous [$input getNet]
        $input disconnect
        $input connect [[tree_input $upper_cell] getNet]
        set moved [expr {[dict get [group_means [lsearch -all -inline -exact -index 2 $sinks $gate] gate] $gate] - $target}]
        if {abs($moved) >= abs($error)} {
            $input disconnect
            $input connect $previous
            break
        }
        puts [format "cts: gate %s moved up from %+.1f to %+.1f ps off the target" [$gate getName] $error $moved]
        set error $moved
    }
}

# Late leaves move up the same way, in the 937.5 ps grade only. A leaf
# buffer whose registers lie far from the rest of its gate's group can
# arrive 60 ps after the registers' mean, over the insertion limit and the
# port registers' window. Only such outliers move.
if {$::env(CTS_LATE_LEAVES_UP)} {
    dict for {driver mean} [group_means $sinks driver] {
        if {[is_gate $driver] || ![string match BUF* [[$driver getMaster] getName]]} continue
        set error [expr {$mean - $target}]
        if {$error <= 40.0} continue
        set input [tree_input $driver]
        while {$error > 20.0} {
            set upper_cell [tree_driver $input]
            if {$upper_cell eq "" || ![string match BUF* [[$upper_cell getMaster] getName]]} break
            set previous [$input getNet]
            $input disconnect
            $input connect [[tree_input $upper_cell] getNet]
            set moved [expr {[dict get [group_means [lsearch -all -inline -exact -index 1 $sinks $driver] driver] $driver] - $target}]
            if {abs($moved) >= abs($error)} {
                $input disconnect
                $input connect $previous
                break
            }
            puts [format "cts: leaf %s moved up from %+.1f to %+.1f ps off the target" [$driver getName] $error $moved]
            set error $moved
        }
    }
}

# Early groups get delay buffers, first at the gates and then at the leaves.
set step 20.0
foreach key {gate driver driver driver} {
    set added 0
    set before [group_means $sinks $key]
    dict for {name mean} $before {
        if {[is_gate $name] != ($key eq "gate")} continue
        set count [expr {int(round(($target - $mean) / $step))}]
        if {$count <= 0} continue
        for {set index 0} {$index < $count} {incr index} {
            insert_delay [tree_input $name]
        }
        dict set count_by $name $count
        incr added $count
    }
    if {$added == 0} continue
    # The delay of one buffer is measured from the groups that moved.
    set after [group_means $sinks $key]
    set gained {}
    dict for {name count} $count_by {
        lappend gained [expr {([dict get $after $name] - [dict get $before $name]) / $count}]
    }
    set step [expr {[tcl::mathop::+ {*}$gained] / [llength $gained]}]
    unset count_by
    puts [format "cts: %d delay buffers at %s inputs, %.1f ps each" $added $key $step]
}
lassign [arrival_spread $sinks] earliest latest upper
puts [format "cts: after balancing, from %.1f to %.1f ps at SS, 98th percentile %.1f" $earliest $latest $upper]

# CODE BANKS AT THE LOOP'S LATENCY
# Only in the 1,200 MHz grade, whose window loop is short in its bank part.
# Each code bank's clock gets delay buffers until it arrives with the loop's
# registers, so the bank part gains the difference and the loop's engine
# part, which ends on those registers, is unchanged.
if {$::env(CTS_BANKS_AT_LOOP)} {
    set loop_clock_pins [get_pins -of_objects [get_cells {u_unpack.reserved* u_unpack.landed_count* u_unpack.head_valid*
        u_unpack.head_keep* u_unpack.head_pop* u_unpack.fit_context* u_unpack.fit_head* u_unpack.from_context*
        u_unpack.request_pointer* u_unpack.write_slot*}] -filter "is_clock == 1"]
    if {![llength $loop_clock_pins]} {
        fail "the loop's registers match nothing"
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set loop_times [lmap pin $loop_clock_pins {sink_arrival $pin}]
    set loop_mean [expr {[tcl::mathop::+ {*}$loop_times] / [llength $loop_times]}]
    set banks [lsort [lmap inst [get_cells u_wbuf.u_bank*.u_macro] {get_full_name $inst}]]
    if {[llength $banks] != 4} {
        fail "expected four code banks, found [llength $banks]"
    }
    foreach name $banks {
        set pin [get_pins $name/clk]
        set driver [tree_driver [sta::sta_to_db_pin $pin]]
        set before [sink_arrival $pin]
        set added 0
        while {[sink_arrival $pin] < $loop_mean - $step / 2 && $added < 8} {
            insert_delay [tree_input $driver]
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            incr added
        }
        puts [format "cts: %s clock from %.1f to %.1f ps at SS with %d delay buffers, loop registers at %.1f" \
            $name $before [sink_arrival $pin] $added $loop_mean]
    }
}
detailed_placement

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
