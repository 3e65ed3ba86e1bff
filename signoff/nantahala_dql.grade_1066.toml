# MODES
# GRADE selects the period and the port budgets in constraints/grade.sdc.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1066" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1066" }

# SCAN PORTS IN FUNC
# 40% of the 937.5 ps period outside the block.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 3.0

# INTERFACES IN SHIFT
# The functional budgets, against a 10 ns clock.
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0
