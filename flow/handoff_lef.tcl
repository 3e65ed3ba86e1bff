set out $::env(FLOW_OUT)
set_thread_count $::env(NUM_THREADS)
read_db $out/6_final.odb

# ABSTRACT
# Every layer that holds a shape is covered whole, so the integrator routes
# nothing over the block. The supply pins are the M9 straps of the grid.
write_abstract_lef -bloat_occupied_layers $out/handoff/nantahala_dql.lef

# The abstract's obstructions stop at the highest shape, 1.4 um short of the
# north edge, which would leave a strip over the block open to the
# integrator's router. Each one is widened to the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_rect [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set file [open $out/handoff/nantahala_dql.lef]
set lines [split [read $file] "\n"]
close $file
set inside 0
set widened 0
set result {}
foreach line $lines {
    if {[string trim $line] eq "OBS"} { set inside 1 }
    if {$inside && [string trim $line] eq "END"} { set inside 0 }
    if {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
        set line "$indent$die_rect"
        incr widened
    }
    lappend result $line
}
if {$widened == 0} {
    puts stderr "handoff_lef: no obstruction found in the abstract"
    exit 1
}
set file [open $out/handoff/nantahala_dql.lef w]
puts -nonewline $file [join $result "\n"]
close $file
puts "handoff_lef: $widened obstructions widened to the die"
