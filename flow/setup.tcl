set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set top nantahala_dql
set out $::env(FLOW_OUT)
set_thread_count $::env(NUM_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_256x32}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# LIBERTY
# The slow corner alone up to placement, the slow and the fast corner from
# the clock tree on. The SRAMs have a typical view only, read into both.
source $platform/liberty_suppressions.tcl
if {![info exists corners]} {
    set corners {SS}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty {*}$scope $lib_dir/$macro.lib
    }
}

proc fail {message} {
    puts stderr "FLOW ERROR: $message"
    exit 1
}

# Reads an SDC and fails on any timer warning, such as a name that matches nothing.
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    if {[regexp {WARNING STA-\d+} $messages]} {
        fail "$sdc: warnings while reading"
    }
}

# Fails on an unconstrained endpoint, a missing port delay or an unclocked register.
proc require_constrained {} {
    tee -variable messages {check_setup -verbose}
    if {[regexp -nocase {warning|error} $messages]} {
        fail "check_setup is not clean"
    }
    tee -variable messages {report_checks -unconstrained -format end}
    if {[regexp {\(unconstrained\)|\(UNCONSTRAINED\)} $messages]} {
        fail "unconstrained paths reported"
    }
}

# Fails on a supply pin of any instance left off VDD or VSS.
proc require_supplies {} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                incr loose
            }
        }
    }
    if {$loose} {
        fail "$loose supply pins are not on VDD or VSS"
    }
}
