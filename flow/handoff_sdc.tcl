set mode $::env(HANDOFF_MODE)
source flow/setup.tcl
read_db $out/6_final.odb
read_spef $out/handoff/${top}_SS.spef

# CONSTRAINTS
# The timer writes the mode's constraints out, so that the port budgets stand
# as numbers against the register that at_mean_arrival chose at SS, and the
# file sources nothing.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp $out/handoff/${top}_$mode.sdc
