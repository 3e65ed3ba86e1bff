include = ["signoff/nantahala_dql_1200.limits.toml", "signoff/nantahala_dql.common.toml"]
design = "$source/design.json"
patience = 3

# The 2.1 source tree that make builds from the 1.2 copy
[vars]
source = "build/grade_1200/src"

[files]
synth = "build/grade_1200/flow/1_synth.v"
odb = "build/grade_1200/flow/6_final.odb"
gds = "build/grade_1200/flow/6_final.gds"

# The compute unit takes either grade without a change of its floorplan. The
# floorplan stage places the pins, and routing keeps them, so release 1.0's
# floorplan holds the pin shapes and order that its integrator was given.
[frozen]
start = "build/flow/2_floorplan.odb"
keep = ["pins", "pin_order", "outline"]
reason = "revision 2.1 keeps the die, pin shapes, layers and order of release 1.0"

# MODES
# GRADE selects the period and the port budgets in constraints/grade.sdc.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1200" }

# SCAN PORTS IN FUNC
# 40% of the 833.3 ps period outside the block.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3333]
load_ff = 3.0

# INTERFACES IN SHIFT
# The functional budgets, against a 10 ns clock.
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.4184]
output_ns = [0.0, 0.4184]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.3734]
output_ns = [0.0, 0.3734]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.2934]
output_ns = [0.0, 0.2934]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# EXTRA BENCH
# NaN scales of a single fraction bit on every lane, and rows that wait in the
# untransposed engine's landed list under long stalls.
[[extra_bench]]
top = "nantahala_dql_extra_tb"
files = ["grade_1200/tb/nantahala_dql_extra_tb.sv"]
plusargs = ["+test=nan", "+test=list +seed=1", "+test=list +seed=2"]
