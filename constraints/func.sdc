set core_period 937.5
set ring_period 5000.0
set test_value 0
source constraints/common.sdc
