source constraints/grade.sdc
source constraints/common.sdc

# TEST INPUTS
# scan_en and test_mode are left free for placement, the tree and routing,
# so that repair sees the shift paths through SI beside the functional ones
# and mends hold on both. Sign-off holds them by case analysis in each mode.
set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
# Both are static while the clocks run, so their wires to the registers are bounded to one core period in either domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# A static input has no hold relation.
set_false_path -hold -from [get_ports {scan_en test_mode}]
# They change only between modes, so their paths to outputs, which are forced while a reset is held, are not timed.
set_false_path -setup -from [get_ports {scan_en test_mode}] -to [all_outputs]
# Through the test bypass the reset pins reach the handshake outputs, a path that exists only in shift, where sign-off times it against the 10 ns clock.
set_false_path -setup -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]

# SRAM HOLD MARGIN
# Hold into the SRAMs is repaired to 28 ps, 20 ps more than elsewhere. Their clock
# wires are long, and extraction after detailed routing took 22 ps of hold
# slack at FF from the SRAM write-data pins of the second full pass.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && is_clock == 1"]
set_clock_uncertainty -hold 28 $sram_clock_pins
# An uncertainty on a pin replaces the clock's for that pin, so the SRAMs'
# setup uncertainty must be set here too.
set_clock_uncertainty -setup 28 $sram_clock_pins
