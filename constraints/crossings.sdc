# Every crossing between clk and ring_clk is bounded to one core period of
# wire and logic, without clock latency, and has no hold relation. Registers
# are named as dql_ring and dql_sync name them.

# SYNCHRONIZERS
# The first stage of every dql_sync: the configuration and snapshot request
# toggles into clk, their acknowledges and the core-alive flag into ring_clk.
set sync_inputs [get_pins -hierarchical *sync_first_reg/D]
# A first stage samples another domain, so the bound only limits the delay that its second stage must absorb.
set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
# A first stage has no hold relation with the launching clock.
set_false_path -hold -to $sync_inputs

# HELD CONFIGURATION, RING TO CORE
# The core copies config_hold one synchronizer delay after the request
# toggles, and config_hold changes only with a new request.
set config_held [get_cells u_ring.config_hold*]
# Held data is stable for two clk edges before it is copied; one core period keeps its bits together.
set_max_delay $core_period -ignore_clock_latency -from $config_held -to [get_clocks clk]
# Held data has no hold relation across the crossing.
set_false_path -hold -from $config_held -to [get_clocks clk]

# HELD SNAPSHOT, CORE TO RING
# The ring copies the held counters once the acknowledge has passed its
# synchronizer, and the core changes them only on the next request.
set snapshot_held [get_cells {u_ring.snap_hold_rows* u_ring.snap_hold_stalls*}]
# Held data is stable for two ring_clk edges before it is copied; one core period keeps its bits together.
set_max_delay $core_period -ignore_clock_latency -from $snapshot_held -to [get_clocks ring_clk]
# Held data has no hold relation across the crossing.
set_false_path -hold -from $snapshot_held -to [get_clocks ring_clk]
