set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set top nantahala_dql
set_thread_count $::env(NUM_THREADS)
read_db $out/6_final.odb

# EXTRACTION
# The technology LEF gives the cuts no resistance. They take the values of the
# platform's setRC.tcl in ohms, and V9, which it leaves out, takes V8's. The
# sign-off extraction sets the same values.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# CORNERS
# The kit has one set of RC rules, so every corner gets the same parasitics.
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $out/handoff/${top}_$corner.spef.new
}
foreach corner $::env(HANDOFF_CORNERS) {
    file rename -force $out/handoff/${top}_$corner.spef.new $out/handoff/${top}_$corner.spef
}
