set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
source flow/setup.tcl
read_db $out/6_final.odb
read_spef $out/6_final.spef

# FUNCTIONAL MODE
# The clocks are propagated through the routed tree, so the model's arcs
# carry its insertion delay.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $out/handoff/${top}_$corner.lib

# The timer writes the cell's area without its closing semicolon, and as the
# cells' area rather than the footprint. The footprint is the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set footprint [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set model $out/handoff/${top}_$corner.lib
set file [open $model]
set text [read $file]
close $file
if {![regsub {\n(\s*)area : [0-9.]+ *;?\s*\n} $text [format "\n\\1area : %.3f ;\n" $footprint] text]} {
    puts stderr "handoff_model: no cell area in $model"
    exit 1
}
set file [open $model w]
puts -nonewline $file $text
close $file

# CONSTRAINTS
# The delivered SDC is written by the timer from the functional mode, so that
# it carries the port budgets as numbers and sources nothing. The input
# drivers left out for the model are put back from the common constraints.
if {$corner eq "SS"} {
    set file [open constraints/common.sdc]
    set drivers [lsearch -all -inline -regexp [split [read $file] "\n"] {^set_driving_cell }]
    close $file
    if {![llength $drivers]} {
        puts stderr "handoff_model: no set_driving_cell in constraints/common.sdc"
        exit 1
    }
    foreach command $drivers {
        eval $command
    }
    write_sdc -no_timestamp $out/handoff/${top}.sdc
}
