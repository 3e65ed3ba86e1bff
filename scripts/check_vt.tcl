proc stop {message} {
    puts stderr "check_vt: $message"
    exit 1
}

# DATABASE
if {![info exists ::env(VT_DB)] || ![file readable $::env(VT_DB)]} {
    stop "no readable database in VT_DB ([expr {[info exists ::env(VT_DB)] ? $::env(VT_DB) : ""}])"
}
set limit [expr {[info exists ::env(VT_SLVT_LIMIT)] ? $::env(VT_SLVT_LIMIT) : 25}]
if {![string is double -strict $limit]} {
    stop "VT_SLVT_LIMIT is '$limit', not a percentage"
}
if {[catch {read_db $::env(VT_DB)} message]} {
    stop "cannot read $::env(VT_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(VT_DB) holds no block"
}

# COUNT BY MASTER SUFFIX
# Taps, fillers and decaps carry no logic and are left out.
array set count {SL 0 L 0 R 0}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        stop "[$inst getName] has master $name, with no _SL, _L or _R suffix"
    }
    incr count($vt)
    incr total
}
if {$total == 0} {
    stop "$::env(VT_DB) has no standard cells"
}

# REPORT
puts "threshold mix of $total standard cells in $::env(VT_DB):"
foreach {vt label} {SL SLVT L LVT R RVT} {
    puts [format "  %-5s %6d  %5.1f%%" $label $count($vt) [expr {100.0 * $count($vt) / $total}]]
}

# VERDICT
set share [expr {100.0 * $count(SL) / $total}]
if {$share > $limit} {
    puts [format "check_vt: FAIL, SLVT share %.1f%% above the limit of %s%%" $share $limit]
    exit 1
}
puts [format "check_vt: SLVT share %.1f%% within the limit of %s%%" $share $limit]
