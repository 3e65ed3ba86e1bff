# The interfaces keep the grade's budgets against the 10 ns shift clocks.
source constraints/grade.sdc
set core_period 10000.0
set ring_period 10000.0

# MODE
# Test mode is 1 in shift and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# SCAN ENABLE
# scan_en is timed as an input, not held by case analysis. The timer passes no
# rising edge through the kit's ICG while its SE pin is a constant 1, so with
# case analysis only the 720 ungated registers were timed in shift. Free, it
# times every register through SI and D at the shift clock.
# The tester moves scan_en half a shift period after the rising edge of clk.
set_input_delay [expr {0.5 * $core_period}] {*}$core_clock [get_ports scan_en]
