set corners {SS FF}
source flow/setup.tcl
read_db $out/4_cts.odb
source flow/settings.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# GLOBAL ROUTE
# A quarter of every signal layer's capacity is held back for the detailed
# router, as the platform does. global_route stops with an error on any
# overflow left after its iterations.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $out/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report 5_grt_before_repair

# REPAIR ON ROUTED WIRES
# Nets from the west strip to the band east of the SRAMs detour around the
# macros. Their placement estimate missed that, and the first global route
# gave slews near 1 ns at their far pins, so slew and timing are repaired
# again on the routed parasitics.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_grt_congestion_timing.rpt
global_connect

# CHECKS
check_placement -verbose
require_supplies

# REPORT
estimate_parasitics -global_routing
stage_report 5_grt

write_db $out/5_grt.odb
