proc stop {message} {
    puts stderr "check_utilization: $message"
    exit 1
}

# DATABASE
if {![info exists ::env(UTIL_DB)] || ![file readable $::env(UTIL_DB)]} {
    stop "no readable database in UTIL_DB ([expr {[info exists ::env(UTIL_DB)] ? $::env(UTIL_DB) : ""}])"
}
set band [expr {[info exists ::env(UTIL_BAND)] ? $::env(UTIL_BAND) : "40 70"}]
if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]] || ![string is double -strict [lindex $band 1]]} {
    stop "UTIL_BAND is '$band', not two percentages"
}
lassign $band low high
if {[catch {read_db $::env(UTIL_DB)} message]} {
    stop "cannot read $::env(UTIL_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(UTIL_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Fillers and decaps only fill what is left, so they are not counted.
foreach group {cells taps macros fill} {
    set count($group) 0
    set area($group) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set group macros
    } elseif {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} {
        set group fill
    } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
        set group taps
    } elseif {[$master isCore]} {
        set group cells
    } else {
        stop "[$inst getName] ($name, [$master getType]) is neither a cell, a tap, a filler nor a macro"
    }
    incr count($group)
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $count(cells) == 0} {
    stop "$::env(UTIL_DB) has no core area or no cells"
}
set utilization [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]

# REPORT
puts [format "utilization: %.2f%% of the core (%.0f um2, %.2f x %.2f um)" $utilization $core_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "  cells   %6d  %9.1f um2" $count(cells) $area(cells)]
puts [format "  taps    %6d  %9.1f um2" $count(taps) $area(taps)]
puts [format "  macros  %6d  %9.1f um2" $count(macros) $area(macros)]
puts [format "  fill    %6d  %9.1f um2 (not counted)" $count(fill) $area(fill)]

# VERDICT
if {$utilization < $low || $utilization > $high} {
    puts [format "check_utilization: FAIL, %.2f%% outside the band of %s to %s%%" $utilization $low $high]
    exit 1
}
puts [format "check_utilization: %.2f%% within the band of %s to %s%%" $utilization $low $high]
