set out $::env(FLOW_OUT)
set_thread_count $::env(NUM_THREADS)
read_db $out/6_final.odb
set lef $out/handoff/nantahala_dql.lef
set abstract $out/handoff_abstract.lef

# ABSTRACT
# The supply pins are the M9 straps of the grid.
write_abstract_lef -bloat_occupied_layers $abstract

# OBSTRUCTIONS
# The bloated obstructions stop at the highest shape, 1.4 um short of the
# north edge, and they also cover M8 and M9 whole, over the supply pins.
# Every layer up to M7 is widened to the die, so the integrator routes
# nothing over the block there. M8 keeps only the grid's straps, and M9 holds
# the pins alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
    return [format %g [expr {double($value) / $::dbu}]]
}
set die_rect "RECT  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"

set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend straps "RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
        }
    }
}
if {![llength $straps]} {
    puts stderr "handoff_lef: no M8 strap in the database"
    exit 1
}

set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set inside 0
set layer ""
set widened 0
set result {}
foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} {
        set inside 1
    } elseif {$inside && $word eq "END"} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
        if {$layer eq "M9"} continue
        if {$layer eq "M8"} {
            lappend result $line
            foreach rect $straps {
                lappend result "$indent $rect"
            }
            continue
        }
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
        if {$layer in {M8 M9}} continue
        set line "$indent$die_rect"
        incr widened
    }
    lappend result $line
}
if {$widened == 0} {
    puts stderr "handoff_lef: no obstruction found in the abstract"
    exit 1
}
set file [open $lef w]
puts -nonewline $file [join $result "\n"]
close $file
file delete $abstract
puts "handoff_lef: $widened obstructions widened to the die, [llength $straps] M8 straps kept"
