# CLOCKS
# The kit's Liberty is in ps and fF, and so is every number here.
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays and their setup and hold
# checks are derated by 10% at every corner. OpenSTA derates timing checks only
# with -cell_check, and a hold check takes the early factor, so that factor is
# above 1.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# fill port
set fill_inputs [get_ports {fill_valid fill_data[*] fill_addr[*] fill_scale}]
set_input_delay {*}$core_clock -max $fill_budget $fill_inputs
set_input_delay {*}$core_clock -min 0 $fill_inputs
set_output_delay {*}$core_clock -max $fill_budget [get_ports fill_ready]
set_output_delay {*}$core_clock -min 0 [get_ports fill_ready]

# descriptor port
set desc_inputs [get_ports {desc_valid desc_tile desc_base[*] desc_format[*] desc_width[*] desc_groups[*] desc_transpose desc_scale_base[*] desc_tag[*]}]
set_input_delay {*}$core_clock -max $desc_budget $desc_inputs
set_input_delay {*}$core_clock -min 0 $desc_inputs
set_output_delay {*}$core_clock -max $desc_budget [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]

# operand port
set_input_delay {*}$core_clock -max $op_budget [get_ports op_ready]
set_input_delay {*}$core_clock -min 0 [get_ports op_ready]
set op_outputs [get_ports {op_valid op_data[*] op_tag[*] op_last}]
set_output_delay {*}$core_clock -max $op_budget $op_outputs
set_output_delay {*}$core_clock -min 0 $op_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan chains, 0 to 14 on clk and 15 on ring_clk, with 40% of the period outside
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and ring_rst_n are asynchronous at the pin and enter two-flop reset
# synchronizers, or in shift reach the registers through the test bypass.
# The zero input delay only gives the timer a launch clock for the bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# An asynchronous pin has no budget, so its wire to the first stage is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold relation exists with an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
source constraints/crossings.sdc
