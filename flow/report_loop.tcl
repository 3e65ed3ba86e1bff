source flow/setup.tcl
read_db $out/3_place.odb
source flow/settings.tcl
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# THE WINDOW REQUEST LOOP
# From the untransposed engine's registers to the code banks' address and
# chip-enable pins, the one-cycle loop that has no exception.
set loop_from [get_cells -hierarchical u_unpack.*]
set bank_pins [get_pins -hierarchical {u_wbuf.u_bank*.u_macro/addr_in* u_wbuf.u_bank*.u_macro/ce_in}]
if {[llength $loop_from] == 0 || [llength $bank_pins] == 0} {
    fail "the loop's registers or the bank pins match nothing"
}
set report $out/3_place_loop.txt
report_checks -path_delay max -from $loop_from -to $bank_pins -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay max -from $loop_from -to $bank_pins -group_path_count 10 -format end >> $report
