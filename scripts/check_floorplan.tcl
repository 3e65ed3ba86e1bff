set problems {}
proc problem {message} {
    global problems
    lappend problems $message
    puts "FAIL: $message"
}
proc stop {message} {
    puts stderr "check_floorplan: $message"
    exit 1
}

# DATABASE
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    stop "no readable database in CHECK_DB"
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    stop "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(CHECK_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
set utilization_band {30.0 80.0}        ;# a sane band before freeze, in percent
set utilization_target 54.0             ;# at freeze, after routing
set frozen_core {144.99 217.35}         ;# width and height fixed at RTL freeze
set aspect_ratio 1.5                    ;# height over width, long sides east and west
set halo_x 1.08                         ;# no standard cell this close to a macro's side
set halo_y 0.54                         ;# or to its top and bottom
set channel 6.0                         ;# free of other macros at each pin edge
set corner_reach 5.0                    ;# clk within this distance of the southwest corner
set slvt_limit 25.0                     ;# percent of standard cells
set signal_layers {M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# OUTLINE
set core_width [um [$core dx]]
set core_height [um [$core dy]]
lassign $frozen_core frozen_width frozen_height
if {abs($core_width - $frozen_width) > 0.01 || abs($core_height - $frozen_height) > 0.01} {
    problem [format "core is %.2f x %.2f um, not the frozen %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
}
if {abs($core_height / $core_width - $aspect_ratio) > 0.01} {
    problem [format "core height over width is %.3f, not %.1f" [expr {$core_height / $core_width}] $aspect_ratio]
}

# INSTANCES
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] || [$master isEndCap]} {
        lappend cells $inst
    }
}
if {[llength $macros] != 6} {
    problem "expected 6 macros, found [llength $macros]"
}

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2); target %.0f%% at freeze" \
    $utilization $cell_area $macro_area $core_area $utilization_target]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
    problem [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
}

# THRESHOLD VOLTAGE MIX
set slvt 0
set logic 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set slvt_share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
puts [format "threshold mix: %d of %d cells SLVT (%.1f%%)" $slvt $logic $slvt_share]
if {$slvt_share > $slvt_limit} {
    problem [format "SLVT share %.1f%% above %.0f%%" $slvt_share $slvt_limit]
}

# MACROS
# A macro faces east when its signal pins sit on the east half of its outline.
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        problem "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        problem "$name lies outside the core"
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum [expr {$sum + $x}]
        incr count
    }
    if {$count == 0} {
        problem "$name has no signal pins to locate"
        continue
    }
    set pin_x [expr {$sum / $count}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$pin_x > $middle} {
        puts "macro: $name at ([format %.3f [um [$box xMin]]], [format %.3f [um [$box yMin]]]) [$inst getOrient], pins face east"
    } else {
        problem "$name faces west ([$inst getOrient]), its pins must face east"
    }
}

# KEEP-OUTS
# No row, and so no legal cell, within the halo of a macro, and no other
# macro in the channel at a macro's pin edge. Cells are judged as well once
# every cell stands in a row; a global placement is judged by its rows alone.
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set legal 1
foreach cell $cells {
    set box [$cell getBBox]
    set fits 0
    if {[dict exists $rows_at [$box yMin]]} {
        foreach span [dict get $rows_at [$box yMin]] {
            if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
                set fits 1
                break
            }
        }
    }
    if {!$fits} {
        set legal 0
        break
    }
}
puts "keep-outs: judged on rows[expr {$legal ? " and cells" : " only, since the cells are not legalized"}]"
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo_x * $dbu}]
    set right [expr {[$box xMax] + $halo_x * $dbu}]
    set bottom [expr {[$box yMin] - $halo_y * $dbu}]
    set top [expr {[$box yMax] + $halo_y * $dbu}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right - 1 && [$row_box xMax] > $left + 1 && [$row_box yMin] < $top - 1 && [$row_box yMax] > $bottom + 1} {
            problem "row [$row getName] runs into the halo of [$inst getName]"
            break
        }
    }
    if {$legal} {
        set intruders {}
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
                lappend intruders [$cell getName]
            }
        }
        if {[llength $intruders]} {
            problem "[llength $intruders] cells in the halo of [$inst getName], e.g. [lindex $intruders 0]"
        }
    }
    set channel_right [expr {[$box xMax] + $channel * $dbu}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $channel_right && [$other_box xMax] > [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            problem "[$other getName] lies in the pin channel of [$inst getName]"
        }
    }
}

# PINS
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}
set sides {
    op_*        east
    fill_*      west
    desc_*      west
    ring_*      south
    rst_n       south
    scan_*      south
    test_mode   south
    clk         south
}
set lanes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers [pin_layers $bterm]
    if {[llength $layers] == 0} {
        problem "port $name has no pin"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach layer $layers {
            if {$layer ne "M9"} {
                problem "supply pin $name on $layer, not M9"
            }
        }
        continue
    }
    foreach layer $layers {
        if {$layer ni $signal_layers} {
            problem "port $name on $layer, outside M2 to M7"
        }
    }
    set side [pin_side $bterm]
    set expected ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {$expected eq ""} {
        problem "port $name belongs to no interface"
    } elseif {$side ne $expected} {
        problem "port $name on the $side edge, not $expected"
    }
    if {[regexp {^op_data\[(\d+)\]$} $name -> bit]} {
        if {[lsearch -exact {M4 M6} $layers] < 0 || [llength $layers] != 1} {
            problem "$name on $layers, not M4 or M6"
        }
        set box [$bterm getBBox]
        lappend lanes [list $bit [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$name eq "clk"} {
        set box [$bterm getBBox]
        if {[um [expr {[$box xMin] - [$core xMin]}]] > $corner_reach} {
            problem "clk at x = [um [$box xMin]] um, not at the southwest corner"
        }
    }
}
set previous -1
foreach entry [lsort -integer -index 0 $lanes] {
    lassign $entry bit y
    if {$y <= $previous} {
        problem "op_data\[$bit\] is not north of op_data\[[expr {$bit - 1}]\]"
    }
    set previous $y
}
if {[llength $lanes] != 512} {
    problem "found [llength $lanes] op_data pins, not 512"
}
puts "pins: [llength [$block getBTerms]] ports checked, op_data in lane order south to north"

# SCAN
# Every flop is a scan flop (SDFH) with SE on scan_en, except the reset
# synchronizers: plain flops whose data comes from a reset pin or from
# another such flop.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
# the port behind a net, through buffers and inverters
proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc source_inst {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
            problem "[$inst getName] has SE off scan_en"
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend plain $inst
    }
}
set synchronizer {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst $plain {
        if {$inst in $synchronizer} continue
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL"} continue
        set port [source_port $data]
        set from [source_inst $data]
        if {$port in {rst_n ring_rst_n} || ($from ne "" && $from in $synchronizer)} {
            lappend synchronizer $inst
            set changed 1
        }
    }
}
foreach inst $plain {
    if {$inst ni $synchronizer} {
        problem "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    }
}
puts "scan: $scan_flops scan flops, [llength $synchronizer] reset synchronizer flops"
if {$scan_flops == 0} {
    problem "no scan flops"
}

# CHAINS
# Each chain is followed from scan_in through buffers and inverters to the
# next SI, or to its scan_out. Chains 0 to 14 hold clk flops and are equal
# to within one flop, chain 15 holds the ring_clk flops, and no chain ends
# on a synchronizer's first stage.
set chain_count 16
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set input ""
        foreach pin {CLK A} {
            set term [[$driver getInst] findITerm $pin]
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
proc next_stage {net chain} {
    set found {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found port }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend frontier $output }
            }
        }
    }
    return $found
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        problem "chain $chain has no scan_in"
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set last ""
    while {1} {
        set found [next_stage $net $chain]
        if {[llength $found] != 1} {
            problem "chain $chain: [llength $found] next stages after [expr {$length ? "flop $length ([$last getName])" : "scan_in"}]"
            set last ""
            break
        }
        set stage [lindex $found 0]
        if {$stage eq "port"} break
        if {[incr length] > $scan_flops} {
            problem "chain $chain runs in a loop"
            set last ""
            break
        }
        dict set domains [clock_port $stage] 1
        set last $stage
        set net [[$stage findITerm QN] getNet]
        if {$net eq "NULL"} {
            problem "chain $chain stops at [$stage getName], whose QN is open"
            set last ""
            break
        }
    }
    if {$last eq ""} continue
    incr chained $length
    set expected [expr {$chain < 15 ? "clk" : "ring_clk"}]
    if {[dict keys $domains] ne [list $expected]} {
        problem "chain $chain holds flops of [join [dict keys $domains] {, }], not $expected alone"
    }
    if {[string match *sync_first* [$last getName]]} {
        problem "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$chain < 15} { lappend core_lengths $length }
    puts "scan: chain $chain length $length on $expected, last [$last getName]"
}
if {[llength $core_lengths] == 15} {
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    if {$longest - $shortest > 1} {
        problem "chains 0 to 14 range from $shortest to $longest flops"
    }
}
if {$chained != $scan_flops} {
    problem "chains hold $chained flops of $scan_flops scan flops"
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
if {$max_layer < 0} {
    problem "the database holds no routing layer range"
} else {
    set max_name [[$tech findRoutingLayer $max_layer] getName]
    set min_name [[$tech findRoutingLayer $min_layer] getName]
    puts "routing layers: signals $min_name to $max_name"
    if {$max_name ne "M7" || $min_name ne "M2"} {
        problem "signal layers $min_name to $max_name, not M2 to M7"
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        problem "no $net_name net"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    foreach layer $supply_layers {
        if {$layer ni $layers} {
            problem "$net_name has no straps on $layer"
        }
    }
    puts "supply: $net_name on [join $layers {, }]"
}

# VERDICT
if {[llength $problems]} {
    puts stderr "check_floorplan: [llength $problems] problems in $::env(CHECK_DB)"
    exit 1
}
puts "check_floorplan: $::env(CHECK_DB) meets the floorplan and scan targets"
