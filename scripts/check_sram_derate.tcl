proc stop {message} {
    puts stderr "check_sram_derate: $message"
    exit 1
}

source scripts/corner_liberty.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# INPUTS
set database [setting SRAM_DB ""]
set corner [setting SRAM_CORNER SS]
set extra_sdc [setting SRAM_EXTRA_SDC ""]
set factor [setting SRAM_CHECK_DERATE 1.10]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

if {$database eq "" || ![file readable $database]} {
    stop "no readable database in SRAM_DB ($database)"
}
if {$corner ni {SS FF TT}} {
    stop "SRAM_CORNER is $corner, not SS, FF or TT"
}
if {$extra_sdc ne "" && ![file readable $extra_sdc]} {
    stop "SRAM_EXTRA_SDC names no readable file ($extra_sdc)"
}

# DATABASE AND LIBERTY
if {[catch {read_db $database} message]} {
    stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set macros [read_corner_liberty $platform $corner $block]
if {[dict size $macros] == 0} {
    stop "$database holds no SRAM"
}

# CONSTRAINTS
if {[catch {read_sdc constraints/func.sdc} message]} {
    stop "constraints/func.sdc: $message"
}
if {$extra_sdc ne "" && [catch {read_sdc $extra_sdc} message]} {
    stop "$extra_sdc: $message"
}

# CHECK MARGINS
# The margin of a path end is the setup or hold time that the timer applies
# at the SRAM pin. Each is read with the constraints as written, then with
# the SRAMs' check derates set to 1, which gives the Liberty's own value.
set sram_inputs {}
dict for {name master} $macros {
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
            lappend sram_inputs $pin
        }
    }
}

proc margins {pins} {
    set result {}
    foreach kind {max min} {
        foreach path_end [find_timing_paths -to $pins -path_delay $kind -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {![$path_end is_check]} continue
            set pin [get_full_name [$path_end pin]]
            dict set result $kind $pin [expr {[$path_end margin] * 1e12}]
        }
    }
    return $result
}

set derated [margins $sram_inputs]
set sram_cells [get_lib_cells [lsort -unique [dict values $macros]]]
set_timing_derate -early 1.0 -cell_check $sram_cells
set_timing_derate -late 1.0 -cell_check $sram_cells
set library [margins $sram_inputs]

# VERDICT
# Every macro must have timed setup and hold ends, and each end must carry
# the factor on the Liberty's value. Inputs tied to a constant have no end.
set failures 0
foreach kind {max min} {
    set role [expr {$kind eq "max" ? "setup" : "hold"}]
    if {![dict exists $derated $kind]} {
        stop "$corner: no $role check ends at an SRAM input"
    }
    set ends 0
    set lowest ""
    dict for {pin margin} [dict get $derated $kind] {
        incr ends
        if {![dict exists $library $kind $pin]} {
            stop "$corner: $pin has a $role end only with the derate"
        }
        set base [dict get $library $kind $pin]
        set ratio [expr {$base > 0 ? $margin / $base : 0}]
        if {$lowest eq "" || $ratio < $lowest} {
            set lowest $ratio
        }
        if {$base <= 0 || $margin < $factor * $base - 0.01} {
            incr failures
            if {$failures <= 10} {
                puts [format "sram %s: %s %s applies %.2f ps, Liberty %.2f ps, under %.2f times" \
                    $corner $pin $role $margin $base $factor]
            }
        }
    }
    dict for {name master} $macros {
        if {[llength [lsearch -all -glob [dict keys [dict get $derated $kind]] $name/*]] == 0} {
            stop "$corner: SRAM $name has no $role check end"
        }
    }
    puts [format "sram %s: %d %s ends on %d SRAMs, lowest applied/Liberty ratio %.3f" \
        $corner $ends $role [dict size $macros] $lowest]
}
if {$failures > 0} {
    puts "check_sram_derate: FAIL at $corner, $failures SRAM check ends without the $factor derate"
    exit 1
}
puts "check_sram_derate: every SRAM setup and hold check at $corner carries the $factor derate"
