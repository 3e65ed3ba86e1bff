kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power scales with the clock: 3.5 and 1.2 mW at 1,066 MHz
[power]
macro_mw.fakeram_256x128 = 3.94
macro_mw.fakeram7_256x32 = 1.35

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Core-clock budgets keep the 1,066 MHz grade's share of the period
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_pct = [0.0, 50.2]
output_pct = [0.0, 50.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_pct = [0.0, 44.8]
output_pct = [0.0, 44.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "op_*"
modes = ["func"]
input_pct = [0.0, 35.2]
output_pct = [0.0, 35.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[goal]]
figure = "bench_sustained_interval_pct"
max = 100.0

[[goal]]
figure = "bench_first_row_latency_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 33100.0
