source flow/setup.tcl
read_db $out/2_pdn.odb
source flow/settings.tcl
read_constraints $::env(FLOW_SDC)
require_constrained

# BUFFERS
# Synthesis buffers are removed so that the placer's own repair buffers from
# real positions. With them kept, timing-driven placement of 65,000 cells
# took three times as long.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SUPPLIES OF NEW CELLS
global_connect
require_supplies

# REPORT
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db $out/3_gplace.odb
