source flow/setup.tcl
read_db $out/3_gplace.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS AND GATES
# Each scan flop's clock is traced back through buffers to its port. The
# first clock gate on the way names the flop's group.
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gate ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            return [list $port [expr {$gate eq "" ? $port : $gate}]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
        }
        set input ""
        foreach pin {CLK A} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

set core_groups {}
set ring_groups {}
set flop_gate {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [clock_source [$inst findITerm CLK]] port gate
    dict set flop_gate [$inst getName] $gate
    switch $port {
        clk { dict lappend core_groups $gate $entry }
        ring_clk { dict lappend ring_groups $gate $entry }
        default { fail "[$inst getName] reaches neither clk nor ring_clk" }
    }
}
set core_count [tcl::mathop::+ 0 {*}[lmap {gate flops} $core_groups {llength $flops}]]
set ring_count [tcl::mathop::+ 0 {*}[lmap {gate flops} $ring_groups {llength $flops}]]
puts "stitch: $core_count clk flops under [dict size $core_groups] clock drivers,\
    $ring_count ring_clk flops under [dict size $ring_groups]"

# CHAIN ORDER
# A chain is ordered by clock gate. Hops between two gates' branches of the
# tree needed a hold buffer each in run r06 (6,473 on 6,712 hops), and hops
# under one gate almost none (189 on 6,572). Each group is walked in bands
# of four rows, from the end nearest the previous flop, and the next group
# is the one whose centre lies nearest that group's last flop.
set band [expr {round(4 * 0.27 * $dbu)}]
proc snake {flops north} {
    global band
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$north ? $row : -$row}] $along $entry]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}
proc group_order {groups x y} {
    set order {}
    while {[dict size $groups]} {
        set best ""
        dict for {gate flops} $groups {
            set count [llength $flops]
            set centre_x [expr {[tcl::mathop::+ 0 {*}[lmap entry $flops {lindex $entry 1}]] / $count}]
            set centre_y [expr {[tcl::mathop::+ 0 {*}[lmap entry $flops {lindex $entry 2}]] / $count}]
            set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $gate
                set best_distance $distance
            }
        }
        set flops [dict get $groups $best]
        dict unset groups $best
        set ys [lmap entry $flops {lindex $entry 2}]
        set north [expr {abs($y - [tcl::mathfunc::min {*}$ys]) <= abs($y - [tcl::mathfunc::max {*}$ys])}]
        set walk [snake $flops $north]
        lassign [lindex $walk end] inst x y
        lappend order {*}[lmap entry $walk {lindex $entry 0}]
    }
    return $order
}

# A chain never ends on a synchronizer's first stage, because scan_out
# would then read it in every mode. Such a flop trades places with the one
# before it.
proc safe_end {order} {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *sync_first* [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }
    if {[string match *sync_first* [[lindex $order end] getName]]} {
        fail "a chain holds only synchronizer first stages"
    }
    return $order
}

# The core's order from the southwest corner is cut into 15 chains of equal
# length, and the ring's flops form the last chain.
set core_box [$block getCoreArea]
set core_order [group_order $core_groups [$core_box xMin] [$core_box yMin]]
set core_chains 15
set count [llength $core_order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [safe_end [lrange $core_order $first $last]]
}
lappend chains [safe_end [group_order $ring_groups [$core_box xMin] [$core_box yMin]]]

# STITCHING
# SI leaves scan_en and joins the QN net of the flop before it. The scan
# ports get a buffer each, placed at the pin, for the chain's first and
# last wire.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {name port} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}
proc output_net {inst} {
    global block
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

set tie_nets {}
set index 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "no scan ports for chain $index"
    }

    set in_net [$scan_in getNet]
    if {[llength [$in_net getITerms]]} {
        fail "scan_in\[$index\] already has loads"
    }
    set buffer [port_buffer "scan_in_buffer_$index" $scan_in]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_chain_in_$index"]
    [$buffer findITerm Y] connect $previous

    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }

    set old_net [$scan_out getNet]
    lappend tie_nets $old_net
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $scan_out connect $out_net
    set buffer [port_buffer "scan_out_buffer_$index" $scan_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    incr index
}

# The tie cell that held scan_out low goes if nothing else reads it.
foreach name [lsort -unique [lmap net $tie_nets {$net getName}]] {
    set net [$block findNet $name]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        if {$driver ne ""} { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $net
    }
}

# CHAIN REPORT
# Walks each chain from its scan_in, through buffers and inverters, to the
# next SI or to scan_out, and counts the flops and every inversion (each
# SDFH has only QN).
proc next_stage {net chain} {
    global block
    set found {}
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry net parity
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list port $parity] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend frontier [list $output [expr {$parity + [string match INV* $master]}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        fail "chain $chain: [llength $found] next stages after net [$net getName]"
    }
    return [lindex $found 0]
}
set report [open $out/3_scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverting 0
    set names {}
    while {1} {
        lassign [next_stage $net $chain] stage parity
        incr inverting $parity
        if {$stage eq "port"} break
        if {[incr length] > 20000} { fail "chain $chain runs in a loop" }
        incr inverting
        lappend names [$stage getName]
        set net [[$stage findITerm QN] getNet]
    }
    if {$names ne [lmap inst [lindex $chains $chain] {$inst getName}]} {
        fail "chain $chain does not walk in its stitched order"
    }
    set changes 0
    set wire 0
    foreach before [lrange $names 0 end-1] after [lrange $names 1 end] {
        if {[dict get $flop_gate $before] ne [dict get $flop_gate $after]} { incr changes }
        set box_before [[$block findInst $before] getBBox]
        set box_after [[$block findInst $after] getBBox]
        incr wire [expr {abs([$box_before xMin] - [$box_after xMin]) + abs([$box_before yMin] - [$box_after yMin])}]
    }
    puts $report "chain $chain length $length inverting $inverting first [lindex $names 0] last [lindex $names end]"
    puts [format "stitch: chain %d crosses %d clock drivers on %.0f um between flops" \
        $chain $changes [expr {double($wire) / $dbu}]]
}
close $report
puts [exec cat $out/3_scan_chains.txt]

global_connect
require_supplies
write_db $out/3_stitch.odb
