source constraints/grade.sdc

# MODE
# Scan enable is 0 in func.
set_case_analysis 0 [get_ports scan_en]
# Test mode is 0 in func, so the reset synchronizers drive the logic.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
