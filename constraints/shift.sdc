set core_period 10000.0
set ring_period 10000.0
set test_value 1
source constraints/common.sdc
