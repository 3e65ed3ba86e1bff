set corners {SS FF}
source flow/setup.tcl
read_db $::env(ECO_START)
source flow/settings.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set start_time [clock seconds]

# STATE OF THE RELEASED LAYOUT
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
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getOrigin]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set cells_before [cell_states $block]
set pins_before [net_pins $block]

# Fillers are taken out so that the new cells find free sites. Those that the
# new cells do not cover are put back afterwards under their own names.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
remove_fillers
puts "eco: [llength $fillers] fillers taken out"

global_route -start_incremental

# NETLIST QUERIES
proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "register $name not found"
    }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

set snap_net [[ord::get_db_block] findNet u_ring.snap_take]
if {$snap_net eq "NULL"} {
    fail "net u_ring.snap_take not found"
}
set mode_n [pin_net [find_register {u_ring.core_mode\[2\]_reg}] QN]

# NEW CELLS
# Each new cell starts at the mean position of the registers that it serves,
# and detailed placement then moves it to the nearest free sites. A cell is
# named after its output net with eco_gate_ in place of eco_, because the
# Verilog netlist cannot hold an instance and a net of one name.
set new_cells {}
proc add_cell {master name pins home} {
    global block new_cells
    set cell_master [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $cell_master [regsub {^eco_} $name eco_gate_]]
    if {$inst eq "NULL"} {
        fail "cannot create $name"
    }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set x 0
    set y 0
    foreach register $home {
        lassign [$register getOrigin] register_x register_y
        incr x $register_x
        incr y $register_y
    }
    $inst setLocation [expr {$x / [llength $home]}] [expr {$y / [llength $home]}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "cannot create net $name"
    }
    return $net
}

# A synchronized reset is the output of the gate that selects between its
# synchronizer's second flop and the reset port in test mode. The flop's QN
# is low in reset, so a gate that inverts gives the active-low reset.
# reset_net returns the polarity asked for and adds an inverter where the
# netlist has only the other one.
proc reset_net {synchronizer polarity} {
    set gate ""
    foreach iterm [[pin_net [find_register $synchronizer.reset_n_second_reg] QN] getITerms] {
        if {[$iterm isInputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq ""} {
        fail "reset gate of $synchronizer not found"
    }
    set master [[$gate getMaster] getName]
    if {[regexp {^(INV|NAND|NOR|AOI|OAI)} $master]} {
        set found low
    } elseif {[regexp {^(BUF|AND|OR|AO|OA)} $master]} {
        set found high
    } else {
        fail "reset gate [$gate getName] of $synchronizer is a $master"
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$found eq $polarity} {
        return $net
    }
    set inverted [add_net eco_${synchronizer}_$polarity]
    add_cell INVx1 eco_${synchronizer}_$polarity [dict create A $net Y $inverted] [list $gate]
    return $inverted
}
set reset_net [reset_net u_core_reset high]

# INTERVAL COUNTERS
# A register's D pin moves from the 1.0 next-state net to a gate that gives
# 0 on a snapshot edge and holds the count at all ones otherwise:
#   next = !snap_take & (next_1p0 | hold),  hold = all_ones & !core_reset
# Bit 0 restarts from the event on the snapshot edge:
#   next_0 = (snap_take & event & mode & !core_reset) | !snap_take & (next_1p0 | hold)
# A wrap of the 1.0 counter at all ones leaves next_1p0 at 0, and a core
# reset leaves it at 0 with hold at 0, so the reset keeps priority.
set counter_registers {}
foreach counter {rows stalls} event {taken_reg stalled_reg} {
    set registers {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend registers [find_register "u_ring.${counter}_count\\\[$bit\\\]_reg"]
    }
    lappend counter_registers {*}$registers

    set reset_local [add_net eco_${counter}_reset]
    add_cell BUFx2 eco_${counter}_reset_buffer [dict create A $reset_net Y $reset_local] $registers

    set nibble_ones {}
    for {set nibble 0} {$nibble < 8} {incr nibble} {
        set group [lrange $registers [expr {4 * $nibble}] [expr {4 * $nibble + 3}]]
        set net [add_net eco_${counter}_ones_$nibble]
        set pins [dict create Y $net]
        foreach pin {A B C D} register $group {
            dict set pins $pin [pin_net $register QN]
        }
        add_cell NOR4xp25 eco_${counter}_ones_$nibble $pins $group
        lappend nibble_ones $net
    }
    set half_not_ones {}
    foreach half {0 1} {
        set group [lrange $registers [expr {16 * $half}] [expr {16 * $half + 15}]]
        set net [add_net eco_${counter}_not_ones_$half]
        set pins [dict create Y $net]
        foreach pin {A B C D} ones [lrange $nibble_ones [expr {4 * $half}] [expr {4 * $half + 3}]] {
            dict set pins $pin $ones
        }
        add_cell NAND4xp25 eco_${counter}_not_ones_$half $pins $group
        lappend half_not_ones $net
    }

    # one hold and one inverted snapshot net for each byte, eight loads each
    for {set byte 0} {$byte < 4} {incr byte} {
        set group [lrange $registers [expr {8 * $byte}] [expr {8 * $byte + 7}]]
        set hold [add_net eco_${counter}_hold_$byte]
        add_cell NOR3x1 eco_${counter}_hold_$byte \
            [dict create A [lindex $half_not_ones 0] B [lindex $half_not_ones 1] C $reset_local Y $hold] $group
        set snap_n [add_net eco_${counter}_snap_n_$byte]
        add_cell INVx2 eco_${counter}_snap_n_$byte [dict create A $snap_net Y $snap_n] $group
        foreach register $group {
            set bit [lsearch -exact $registers $register]
            set next_1p0 [pin_net $register D]
            set next [add_net eco_${counter}_next_$bit]
            [$register findITerm D] disconnect
            [$register findITerm D] connect $next
            if {$bit > 0} {
                add_cell OA21x2 eco_${counter}_next_$bit [dict create A1 $next_1p0 A2 $hold B $snap_n Y $next] [list $register]
            } else {
                set kept [add_net eco_${counter}_kept_0]
                add_cell OA21x2 eco_${counter}_kept_0 [dict create A1 $next_1p0 A2 $hold B $snap_n Y $kept] [list $register]
                set restart [add_net eco_${counter}_restart]
                set event_n [pin_net [find_register u_ring.${event}_reg] QN]
                add_cell NOR3xp33 eco_${counter}_restart \
                    [dict create A $event_n B $mode_n C $reset_local Y $restart] [list $register]
                add_cell AO21x1 eco_${counter}_next_0 [dict create A1 $snap_net A2 $restart B $kept Y $next] [list $register]
            }
        }
    }
}

# ID
# The ID read (address 0 served in a read's data phase) gives 0xD2 in place
# of 0xD1: bit 0 of the output byte is cleared and bit 1 is set. The ring's
# output byte takes the read value when the phase is neither the hop nor the
# command phase. Synthesis made the phase register one-hot, with phase[0] the
# hop and phase[2] the command phase.
set address_n [lmap bit {0 1 2 3 4} {pin_net [find_register "u_ring.serve_address\\\[$bit\\\]_reg"] QN}]
set hop_n [pin_net [find_register {u_ring.phase\[0\]_reg}] QN]
set command_n [pin_net [find_register {u_ring.phase\[2\]_reg}] QN]
set serve_n [pin_net [find_register u_ring.serve_reg] QN]
set write_n [pin_net [find_register u_ring.serve_write_reg] QN]

# The output byte's registers are found from the ring_out_data port back
# through its output buffers.
proc port_register {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
        if {[llength $inputs] != 1} break
        set net [lindex $inputs 0]
    }
    fail "no register found behind port $port"
}
set out_registers [lmap bit {0 1} {port_register "ring_out_data\[$bit\]"}]
set home [concat $out_registers [find_register u_ring.serve_reg]]

set low_address [add_net eco_id_address_low]
add_cell NAND3xp33 eco_id_address_low \
    [dict create A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 2] Y $low_address] $home
set high_address [add_net eco_id_address_high]
add_cell NAND3xp33 eco_id_address_high \
    [dict create A [lindex $address_n 3] B [lindex $address_n 4] C $write_n Y $high_address] $home
set data_phase [add_net eco_id_data_phase]
add_cell NAND2xp5 eco_id_data_phase [dict create A $hop_n B $command_n Y $data_phase] $home
set id_read [add_net eco_id_read]
add_cell NOR4xp25 eco_id_read \
    [dict create A $low_address B $high_address C $data_phase D $serve_n Y $id_read] $home
set id_read_n [add_net eco_id_read_n]
add_cell OR4x1 eco_id_read_n \
    [dict create A $low_address B $high_address C $data_phase D $serve_n Y $id_read_n] $home

foreach register $out_registers bit {0 1} master {AND2x2 OR2x2} select [list $id_read_n $id_read] {
    set next_1p0 [pin_net $register D]
    set next [add_net eco_id_out_$bit]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $next
    add_cell $master eco_id_out_$bit [dict create A $next_1p0 B $select Y $next] [list $register]
}

# SNAPSHOT REQUEST AT A RING RESET
# The ring reset keeps the request toggle and sets the acknowledge seen to it
# while the core runs, so the core takes no snapshot from the reset:
#   next = next_1p0 | ring_reset & snap_request & core_alive_sync
# The 1.0 next state is 0 during a ring reset, so the OR gives the new value
# there and changes nothing outside it.
set ring_reset_n [reset_net u_ring_reset low]
set request [find_register u_ring.snap_request_reg]
set ack_seen [find_register u_ring.snap_ack_seen_reg]
set alive_first [[ord::get_db_block] findNet u_ring.u_core_alive_sync.sync_first]
if {$alive_first eq "NULL"} {
    fail "net u_ring.u_core_alive_sync.sync_first not found"
}
set alive ""
foreach iterm [$alive_first getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { set alive [$iterm getInst] }
}
if {$alive eq ""} {
    fail "second flop of the core-alive synchronizer not found"
}
set home [list $request $ack_seen]
set keep_request [add_net eco_keep_request]
add_cell NOR3xp33 eco_keep_request \
    [dict create A $ring_reset_n B [pin_net $request QN] C [pin_net $alive QN] Y $keep_request] $home
foreach register $home name {request ack_seen} {
    set next_1p0 [pin_net $register D]
    set next [add_net eco_snap_${name}_next]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $next
    add_cell OR2x2 eco_snap_${name}_next [dict create A $next_1p0 B $keep_request Y $next] [list $register]
}
puts "eco: [llength $new_cells] cells added to the netlist"

# LEGALISATION
# Every start cell is locked, so that detailed placement moves only the new
# cells. Each new cell keeps a site clear on either side for pin access.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $out/7_eco_congestion.rpt
global_connect

# FILLERS BACK
# A filler comes back under its own name unless a new cell now covers part of
# it. The sites of a covered filler that stay free get one-site fillers of
# the same threshold.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered [lmap inst $new_cells {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc covered_by_new_cell {x y x_max} {
    foreach box $::covered {
        lassign $box box_x box_y box_x_max box_y_max
        if {$y >= $box_y && $y < $box_y_max && $x < $box_x_max && $x_max > $box_x} {
            return 1
        }
    }
    return 0
}
set fillers_back 0
set fillers_removed {}
set fillers_added 0
foreach filler $fillers {
    lassign $filler name master x y orient status
    set filler_master [[ord::get_db] findMaster $master]
    set y_low [expr {$y - ($orient eq "MX" ? [$filler_master getHeight] : 0)}]
    if {![covered_by_new_cell $x $y_low [expr {$x + [$filler_master getWidth]}]]} {
        set inst [odb::dbInst_create $block $filler_master $name]
        $inst setOrient $orient
        $inst setOrigin $x $y
        $inst setPlacementStatus $status
        incr fillers_back
        continue
    }
    lappend fillers_removed $name
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    set site_master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt]
    for {set site_x $x} {$site_x < $x + [$filler_master getWidth]} {incr site_x $site_width} {
        if {[covered_by_new_cell $site_x $y_low [expr {$site_x + $site_width}]]} continue
        set inst [odb::dbInst_create $block $site_master ECO_FILLER_$fillers_added]
        $inst setOrient $orient
        $inst setOrigin $site_x $y
        $inst setPlacementStatus $status
        incr fillers_added
    }
}
puts "eco: $fillers_back fillers put back, [llength $fillers_removed] covered by new cells, $fillers_added one-site fillers added"

# CHANGES
# Start cells may not move: the new cells were legalized around them.
set cells_after [cell_states $block]
set moved 0
set removed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        if {[lsearch -exact $fillers_removed $name] < 0} {
            fail "$name was removed"
        }
        incr removed
    } elseif {[dict get $cells_after $name] ne $state} {
        puts "eco: $name moved from $state to [dict get $cells_after $name]"
        incr moved
    }
}
if {$moved} {
    fail "$moved start cells moved"
}

# WIRES TO REROUTE
# Every net whose pins changed or are new loses its wire.
set rerouted 0
dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: [llength $new_cells] cells added, $removed fillers removed, $rerouted nets to route"

# DETAILED ROUTE
# The clock tree's double-spacing rule is dropped before routing, since its
# wires, read back from the routed database, break it at pins and rails and
# the router then rips up routed nets there. No clock net is routed again.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# A pin that the router finds without an access point costs its own net's
# wire, and the route runs again. No other net loses its wire.
file delete -force $out/7_eco_drc.rpt
set attempts 0
while {[catch {tee -variable messages [list detailed_route -output_drc $out/7_eco_drc.rpt -verbose 1]} error]} {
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
set markers 0
if {[file exists $out/7_eco_drc.rpt]} {
    set file [open $out/7_eco_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type*" [string trim $line]]} { incr markers }
    }
    close $file
}
puts "eco: detailed route left $markers violations"

# ANTENNAS
tee -variable messages [list check_antennas -report_file $out/7_eco_antenna.rpt]
if {![regexp {Found 0 net violations} $messages] || ![regexp {Found 0 pin violations} $messages]} {
    fail "check_antennas reports violations or did not run"
}

# CHECKS
global_connect
check_placement -verbose
require_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
set route_seconds [expr {[clock seconds] - $start_time}]

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && is_clock == 1"]
stage_report 7_eco

set file [open $out/7_eco_summary.txt w]
puts $file "start $::env(ECO_START)"
puts $file "cells added [llength $new_cells] logic, $fillers_added fillers"
puts $file "fillers removed $removed, put back $fillers_back"
puts $file "start cells moved $moved"
puts $file "nets routed again $rerouted, violations left $markers"
puts $file "edit and route [expr {$route_seconds}] s"
close $file
