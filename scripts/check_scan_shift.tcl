proc stop {message} {
    puts stderr "check_scan_shift: $message"
    exit 1
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# INPUTS
foreach name {SCAN_NETLIST SCAN_CHAINS SCAN_WORK FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)
set work $::env(SCAN_WORK)
set timeout [expr {[info exists ::env(SCAN_TIMEOUT)] ? $::env(SCAN_TIMEOUT) : 900}]
foreach path [list $netlist $chain_file] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}
foreach tool {yosys iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
        stop "$tool is not installed"
    }
}
file mkdir $work

# CHAIN TABLE
set chains {}
set number 0
foreach line [split [read_text $chain_file] "\n"] {
    incr number
    if {[string trim $line] eq ""} continue
    if {![regexp {^chain (\d+) length (\d+) inverting (\d+) first (\S+) last (\S+)$} [string trim $line] -> chain length inverting first last]} {
        stop "$chain_file line $number is not a chain line: $line"
    }
    if {[dict exists $chains $chain]} {
        stop "$chain_file lists chain $chain twice"
    }
    dict set chains $chain [list $length $inverting]
}
for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $chains $chain]} {
        stop "$chain_file has no chain $chain"
    }
}
if {[dict size $chains] != 16} {
    stop "$chain_file lists [dict size $chains] chains, not 16"
}

# CELL MODELS
# The kit's Verilog has RVT models only, so every master is renamed to its RVT
# twin, which has the same function. Flops and logic are built from Liberty by
# yosys, because the kit's UDP flops update within the time step and race
# against a zero-delay clock tree. Clock gates and physical cells, which Liberty
# gives no function, come from the kit's Verilog.
set platform $::env(FLOW_HOME)/platforms/asap7
set text [read_text $netlist]
if {![regexp {module nantahala_dql\s*\(} $text]} {
    stop "$netlist holds no module nantahala_dql"
}
regsub -all {_ASAP7_75t_(SL|L)([^A-Za-z0-9_])} $text {_ASAP7_75t_R\2} text
write_text $work/netlist.v $text

set libraries {}
foreach pattern {AO_RVT_TT_*.lib.gz INVBUF_RVT_TT_*.lib.gz OA_RVT_TT_*.lib.gz SIMPLE_RVT_TT_*.lib.gz SEQ_RVT_TT_*.lib} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_$pattern]]
    if {![llength $found]} {
        stop "no Liberty file asap7sc7p5t_$pattern under $platform/lib/NLDM"
    }
    lappend libraries [lindex $found end]
}
if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/liberty_cells.v" 2>@1} message]} {
    stop "yosys could not build cell models: $message"
}

set kit_models ""
foreach {file pattern} [list \
        $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v {^(module ICG|primitive altos_latch)} \
        $platform/verilog/stdcell/empty.v {^module (TAPCELL|FILLER|DECAP)}] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
    set keep 0
    set primitives {}
    foreach line [split [read_text $file] "\n"] {
        if {[regexp {^(module|primitive) (\w+)} $line -> kind name]} {
            set keep [expr {[regexp $pattern $line] && $name ni $primitives}]
            if {$kind eq "primitive"} {
                lappend primitives $name
            }
        }
        if {$keep} {
            append kit_models $line "\n"
        }
        if {[regexp {^end(module|primitive)} $line]} {
            set keep 0
        }
    }
}
if {![regexp {module ICGx1_ASAP7_75t_R} $kit_models]} {
    stop "no clock gate model found in the kit's Verilog"
}
write_text $work/kit_cells.v $kit_models

# COMPILE
set memories [glob -nocomplain tb/models/*.v]
if {[llength $memories] != 2} {
    stop "expected the two memory models in tb/models, found [llength $memories]"
}
if {[catch {exec iverilog -g2012 -s scan_shift_tb -o $work/scan_shift.vvp scripts/scan_shift_tb.v \
        $work/netlist.v $work/liberty_cells.v $work/kit_cells.v {*}$memories > $work/compile.log 2>@1} message]} {
    puts [read_text $work/compile.log]
    stop "iverilog failed on $netlist"
}

# SHIFT
set arguments {}
dict for {chain entry} $chains {
    lassign $entry length inverting
    lappend arguments +length$chain=$length +inverting$chain=$inverting
}
set status [catch {exec timeout $timeout vvp -n $work/scan_shift.vvp {*}$arguments > $work/shift.log 2>@1} message]
set log [read_text $work/shift.log]
puts -nonewline $log
if {$status} {
    stop "the simulation stopped after $timeout s or failed: $message"
}

# VERDICT
set lines [regexp -all -line {^chain +\d+ length} $log]
if {$lines != 16} {
    stop "the simulation reported $lines chains, not 16"
}
if {[regexp -line {^SCAN SHIFT FAIL} $log] || ![regexp -line {^SCAN SHIFT PASS} $log]} {
    stop "$netlist does not shift every chain as $chain_file states"
}
puts "check_scan_shift: every chain of $netlist shifts as $chain_file states"
