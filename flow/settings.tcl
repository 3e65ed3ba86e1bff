# CELLS KEPT FROM REPAIR
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}]

# PARASITIC ESTIMATES
# The platform's layer values, plus M8 and M9, which it leaves without
# resistance. Clock nets are estimated on M5, where the tree is routed.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Signals stay on M2 to M7, and M8 and M9 carry only the supply mesh. Clock
# nets are routed on M5 and M6.
set_routing_layers -signal M2-M7 -clock M5-M6
