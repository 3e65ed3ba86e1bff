[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# PORTS WITHOUT A SPECIFIED BUDGET
# Clocks, resets and test inputs get the same driver as the interfaces.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# In shift, scan_en is timed as an input that the tester moves half a shift
# period after the rising edge of clk.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [5.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

# Scan chains 0 to 14 run on clk and chain 15 on ring_clk, with 40% of the
# period outside the block.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 3.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 3.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Scan flops replace every flop but the reset synchronizers after synthesis,
# and the chains are stitched after global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and test_mode at 0"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted and released through a two-flop dql_reset_sync on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly during scan"

# RING TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request_reg", "u_ring.snap_request_reg"]
reason = "request toggles from the ring into dql_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold*"]
reason = "held configuration, copied into the core only when the synchronized request toggle changes"

# CORE TO RING
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_ack_reg", "u_ring.snap_ack_reg", "u_ring.core_alive_reg"]
reason = "acknowledge toggles and the core-alive flag from the core into dql_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snap_hold_rows*", "u_ring.snap_hold_stalls*"]
reason = "held counter snapshot, copied into the ring through a clock gate opened by the synchronized acknowledge"
