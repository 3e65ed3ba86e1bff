set core_period 10000.0
set ring_period 10000.0

# MODE
# Scan enable is 1 in shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is 1 in shift and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
