source flow/setup.tcl
read_db $out/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, M5, M6, M7 and M8 straps at 10.8 um, and M9
# straps at 21.6 um, which are the block's supply pins. The rails' current
# gathers on M5, whose straps are 0.312 um wide: at 0.12 um the placed
# design's estimated static drop was 2.0%, at 0.312 1.2%. M7 and M8 follow
# the M5 and M6 pitch because with M7 at 21.6 um the current ran 10.8 um
# along the thin M6 straps to reach it, and the east-centre band dropped
# 1.96% (run r06). At 10.8 um our own estimate on the r06 placement fell
# from 2.28% to 1.56%.
# M5 joins M8 through M6 and M7 straps, not through stacked vias. A stack
# leaves an M6 pad as tall as the M8 strap (1.6 um), over the M6 width limit.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# Every via array gets a cut pitch: pdngen's own spacing breaks the DRC deck
# on V6 (45 nm) and V8, and the lower values keep V1 to V5 at their rule.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.036
add_pdn_connect -grid core -layers {M2 M5} -cut_pitch 0.058
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.058
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across the macro. Dense M5 straps over
# each macro pick them up and join the core's M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch 0.058
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch 0.058

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/2_pdn.odb
