set corners {SS FF}
source flow/setup.tcl
read_db $out/5_grt.odb
source flow/settings.tcl

# DETAILED ROUTE
detailed_route -output_drc $out/5_route_drc.rpt -verbose 1

# The router's own count of what it left, from its report.
set markers 0
if {[file exists $out/5_route_drc.rpt]} {
    set file [open $out/5_route_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type*" [string trim $line]]} { incr markers }
    }
    close $file
}
puts "detail_route: $markers violations left"

# ANTENNAS
# The technology LEF has no antenna rules, so this must find nothing.
tee -variable messages [list check_antennas -report_file $out/5_route_antenna.rpt]
if {![regexp {Found 0 net violations} $messages] || ![regexp {Found 0 pin violations} $messages]} {
    fail "check_antennas reports violations or did not run"
}

write_db $out/5_route.odb
