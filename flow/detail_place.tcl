source flow/setup.tcl
read_db $out/3_stitch.odb
source flow/settings.tcl
read_constraints $::env(FLOW_SDC)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect

# CHECKS
check_placement -verbose
require_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
require_constrained

# REPORT
# Slow corner, ideal clocks, with the SDC's derates and uncertainty.
estimate_parasitics -placement
report_design_area
set report $out/3_place_timing.txt
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -max -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 20 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}

write_db $out/3_place.odb
