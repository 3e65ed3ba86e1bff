set out $::env(FLOW_OUT)
set_thread_count $::env(NUM_THREADS)
read_db $out/6_final.odb

# ABSTRACT
# Every layer that holds a shape is covered whole, so the integrator routes
# nothing over the block. The supply pins are the M9 straps of the grid.
write_abstract_lef -bloat_occupied_layers $out/handoff/nantahala_dql.lef
