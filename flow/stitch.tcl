source flow/setup.tcl
read_db $out/3_gplace.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flop's clock is traced back through clock gates and buffers to
# its port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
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

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_source [$inst findITerm CLK]] {
        clk { lappend core_flops $entry }
        ring_clk { lappend ring_flops $entry }
        default { fail "[$inst getName] reaches neither clk nor ring_clk" }
    }
}
puts "stitch: [llength $core_flops] clk flops, [llength $ring_flops] ring_clk flops"

# CHAIN ORDER
# A region's flops are split at their median x. The west half is taken
# northward and the east half southward, each in bands of four rows with the
# direction alternating, so both ends of a chain lie at the south edge where
# the scan pins are.
set band [expr {round(4 * 0.27 * $dbu)}]
proc snake {flops north} {
    global band
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$north ? $row : -$row}] $along $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}
proc region_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    return [concat [snake [lrange $flops 0 [expr {$half - 1}]] 1] [snake [lrange $flops $half end] 0]]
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

# Core flops go to 15 regions of equal count, from west to east.
set core_chains 15
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [safe_end [region_order [lrange $core_flops $first $last]]]
}
lappend chains [safe_end [region_order $ring_flops]]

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
foreach net [lsort -unique $tie_nets] {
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
    puts $report "chain $chain length $length inverting $inverting first [lindex $names 0] last [lindex $names end]"
}
close $report
puts [exec cat $out/3_scan_chains.txt]

global_connect
require_supplies
write_db $out/3_stitch.odb
