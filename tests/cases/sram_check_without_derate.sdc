# The SRAM derate as the delays alone carry it: the check derates are put back to 1.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 1.0 -cell_check $sram_cells
set_timing_derate -late 1.0 -cell_check $sram_cells
