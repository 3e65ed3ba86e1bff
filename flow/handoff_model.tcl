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
