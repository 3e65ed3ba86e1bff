set corners {SS FF}
source flow/setup.tcl
read_db $out/5_eco.odb
source flow/settings.tcl
source flow/reports.tcl

# FILLER CELLS
# Fillers only, since decap cells placed after routing can break spacing to
# the wires. Repair swaps cells to RVT and SLVT, and each threshold's
# implant needs fillers of its own.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# CHECKS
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

# REPORT
# Both corners read the one extraction, since the kit has one set of RC rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
# The SRAMs' extra hold margin serves only the estimates before routing.
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && is_clock == 1"]
stage_report 6_final
