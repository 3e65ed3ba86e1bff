source flow/setup.tcl
read_db $out/1_scan.odb
set block [ord::get_db_block]

# OUTLINE
# The routed cells, taps and macros of the first full pass took 17,022.5 um2,
# which fills 54% of 31,523 um2. At 1.5:1 that is 144.97 x 217.45 um, and
# 2685 sites by 805 rows gives 144.99 x 217.35 um. The margin of 2.16 um is a
# multiple of the row height, the site width and the M4 pitch, so rows, sites
# and macro pins share one grid from the core origin.
set margin 2.16
set core_width [expr {2685 * 0.054}]
set core_height [expr {805 * 0.27}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Code banks stand in two columns of two against the west side, flush with
# the north edge, behind a strip for the fill and descriptor logic. The scale
# banks form a short third column at mid-height. Every macro is mirrored (MY)
# so that its pins, which the LEF puts on the west edge, face east. Each
# column has a channel at its pin edge for pin escapes and hold buffers.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set banks [macros_of fakeram_256x128]
set scales [macros_of fakeram7_256x32]
if {[llength $banks] != 4 || [llength $scales] != 2} {
    fail "expected 4 code banks and 2 scale banks, found [llength $banks] and [llength $scales]"
}

set strip 16.2                  ;# fill and descriptor logic at the west edge
set channel 6.0                 ;# at each column's pin edge
set stack_gap 0.576             ;# between stacked macros, 12 M4 pitches
set bank_width 16.72
set bank_height 84.0
set scale_height 42.0

# Macro origins sit on the M4 pitch (0.048 um) so that every pin lands on a track.
proc on_pitch {value} {
    return [format %.3f [expr {floor($value / 0.048 + 1e-6) * 0.048}]]
}
set column_x [list [expr {$core_left + $strip}] [expr {$core_left + $strip + $bank_width + $channel}]]
set upper_y [on_pitch [expr {$core_top - $bank_height}]]
# Abutted macros put the upper one's lowest pin within M4 spacing of the
# lower one's obstruction, so stacked macros stand a little over two rows apart.
set lower_y [format %.3f [expr {$upper_y - $bank_height - $stack_gap}]]
set bank_places [list \
    [list [lindex $column_x 0] $upper_y] [list [lindex $column_x 0] $lower_y] \
    [list [lindex $column_x 1] $upper_y] [list [lindex $column_x 1] $lower_y]]
foreach name $banks place $bank_places {
    place_macro -macro_name $name -location $place -orientation MY -exact
}

set scale_x [expr {[lindex $column_x 1] + $bank_width + $channel}]
set scale_y [on_pitch [expr {($core_bottom + $core_top) / 2.0 - $scale_height}]]
foreach name $scales offset {0 1} {
    set y [format %.3f [expr {$scale_y + $offset * ($scale_height + $stack_gap)}]]
    place_macro -macro_name $name -location [list $scale_x $y] -orientation MY -exact
}
foreach name [concat $banks $scales] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows stop 1.08 um (20 sites) from a macro's sides and 0.54 um (two rows)
# from its top and bottom, which is the macro's keep-out. Taps every 25 um in
# a checkerboard keep every cell well inside the kit's 30 um, and TAPCELL as
# the end cap gives each short channel row (3.78 um) a tap of its own.
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# The same keep-out as a placement blockage, so that global placement
# leaves it empty too and legalization has nothing to move out of it.
foreach name [concat $banks $scales] {
    set box [[$block findInst $name] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    create_blockage -region [list \
        [expr {double([$box xMin]) / $dbu - $halo_x}] [expr {double([$box yMin]) / $dbu - $halo_y}] \
        [expr {double([$box xMax]) / $dbu + $halo_x}] [expr {double([$box yMax]) / $dbu + $halo_y}]]
}

# PIN CHANNELS
# Global placement pulled corner-turn flops into the channel between the two
# bank columns, and the tree builder then gave them leaf buffers on the far
# side of a bank. A soft blockage keeps the placer out of the two enclosed
# channels, while repair buffers for the SRAM pins may still go there.
set channel_low [expr {$lower_y}]
set channel_high [expr {$upper_y + $bank_height}]
set first_channel [expr {[lindex $column_x 0] + $bank_width}]
create_blockage -soft -region [list $first_channel $channel_low [lindex $column_x 1] $channel_high]
set second_channel [expr {[lindex $column_x 1] + $bank_width}]
create_blockage -soft -region [list $second_channel $scale_y $scale_x [expr {$scale_y + 2 * $scale_height + $stack_gap}]]

# PINS
# Ports are found by prefix and spread evenly over a span of their edge,
# alternating between two layers of the edge's direction. Coordinates snap to
# the layer's routing tracks.
set die_right [expr {$core_right + $margin}]
set pin_length 0.2

proc ports_like {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

proc on_track {layer_name axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wanted [expr {round($value * $dbu)}]
    return [expr {double($origin + round(double($wanted - $origin) / $step) * $step) / $dbu}]
}

# names in order along the edge, from the low coordinate to the high one
proc place_on_edge {names edge layers low high} {
    global die_right pin_length placed
    set count [llength $names]
    if {$count == 0} { return }
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
        set width [expr {$width / 1000.0}]
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            west {
                set location [list [expr {$pin_length / 2}] [on_track $layer y $along]]
                set size [list $pin_length $width]
            }
            east {
                set location [list [expr {$die_right - $pin_length / 2}] [on_track $layer y $along]]
                set size [list $pin_length $width]
            }
            south {
                set location [list [on_track $layer x $along] [expr {$pin_length / 2}]]
                set size [list $width $pin_length]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend placed $name
        incr index
    }
}
set placed {}

# Operand port, east. Lane i takes band i of 33 from the south, so that each
# lane's op_data bits sit level with it; the handshake and tag take a band of
# their own at mid-height.
set band [expr {$core_height / 33.0}]
for {set lane 0} {$lane < 32} {incr lane} {
    set names {}
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend names "op_data\[$bit\]"
    }
    set slot [expr {$lane < 16 ? $lane : $lane + 1}]
    set low [expr {$core_bottom + $slot * $band}]
    place_on_edge $names east {M4 M6} $low [expr {$low + $band}]
}
set low [expr {$core_bottom + 16 * $band}]
place_on_edge [concat [ports_like op_valid] [ports_like op_ready] [ports_like op_last] [ports_like op_tag*]] \
    east {M4 M6} $low [expr {$low + $band}]

# Fill and descriptor ports, west, fill above descriptor.
set fill [concat [ports_like fill_valid] [ports_like fill_ready] [ports_like fill_scale] \
    [ports_like fill_addr*] [ports_like fill_data*]]
place_on_edge $fill west {M4 M6} [expr {$core_bottom + 0.42 * $core_height}] [expr {$core_top - 1.0}]
set descriptor [concat [ports_like desc_valid] [ports_like desc_ready] [ports_like desc_tag*] \
    [ports_like desc_tile] [ports_like desc_base*] [ports_like desc_format*] [ports_like desc_width*] \
    [ports_like desc_groups*] [ports_like desc_transpose] [ports_like desc_scale_base*]]
place_on_edge $descriptor west {M4 M6} [expr {$core_bottom + 0.12 * $core_height}] [expr {$core_bottom + 0.40 * $core_height}]

# Clock at the southwest corner, then reset and test, then the ring, south.
place_on_edge [ports_like clk] south {M5} [expr {$core_left}] [expr {$core_left + 1.0}]
set test [concat [ports_like rst_n] [ports_like test_mode] [ports_like scan_en] [ports_like scan_in*] [ports_like scan_out*]]
place_on_edge $test south {M5 M7} [expr {$core_left + 3.0}] [expr {$core_left + 45.0}]
# ring_clk leads its group so that it lands on M5, since clock nets are
# routed on M5 and M6 only and an M7 pin could not be reached.
set ring [concat [ports_like ring_clk] [ports_like ring_rst_n] [ports_like ring_in_valid] [ports_like ring_in_data*] \
    [ports_like ring_out_valid] [ports_like ring_out_data*]]
place_on_edge $ring south {M5 M7} [expr {$core_left + 50.0}] [expr {$core_left + 80.0}]

set missing {}
foreach name [ports_like *] {
    if {$name ni $placed} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "ports without a place: $missing"
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    fail "a port was placed twice"
}

# MACRO LEGALITY
# Standard cells are not placed yet, so check_placement would fail on them.
# Macros are held here to the core, to each other and to the rows.
set core [$block getCoreArea]
set boxes {}
foreach name [concat $banks $scales] {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps $other"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            fail "row [$row getName] runs under $name"
        }
    }
    lappend boxes $name $box
}

puts "floorplan: core $core_width x $core_height um, [llength [$block getRows]] rows"

write_db $out/2_floorplan.odb
