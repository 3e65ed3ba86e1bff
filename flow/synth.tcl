yosys -import

set top nantahala_dql
set out $::env(FLOW_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBERTY
# Mapping is done against the slow corner. Flops and clock gates are LVT, and
# SYNTH_VTS lists the thresholds that ABC may use for the logic.
set logic_libs {}
foreach vt $::env(SYNTH_VTS) {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
    read_liberty -lib -overwrite $lib
}
# The clock gate wrapper instantiates the RVT gate by name.
read_liberty -lib -overwrite $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Cells kept away from mapping: the platform's weak drives, scan flops and
# clock gates (placed by RTL or by the scan step), and DFFHQx4, which has no
# scan equivalent.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    lappend dont_use -dont_use $pattern
}

# READ
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Clock gates are instantiated as RVT in the RTL and moved to LVT here, with
# the flops and clock buffers.
foreach size {x1 x2 x3 x4 x5} {
    chtype -map ICG${size}_ASAP7_75t_R ICG${size}_ASAP7_75t_L
}

# ELABORATE AND OPTIMIZE
synth -flatten -top $top -run :fine
opt -purge
synth -top $top -run fine:check -noabc
chformal -remove

# FLOP NAMES
# Each flop is named after the register bit it drives, so that equivalence
# and scan reports can follow the RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAP
dfflibmap -liberty $flop_lib {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib [concat $logic_libs [list $flop_lib]] {
    lappend liberty_args -liberty $lib
}
abc -D $::env(SYNTH_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# REPORT AND WRITE
tee -o $out/1_synth_check.txt check -mapped -assert
foreach lib [concat $macro_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]] {
    lappend liberty_args -liberty $lib
}
tee -o $out/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# RESET SYNCHRONIZER FLOPS
# These stay plain flops in the scan step. They are found by the source file
# of their module, since the netlist is flat.
tee -q -o $out/1_synth_reset_sync.txt select -list t:DFF* a:src=*dql_reset_sync.v* %i

# SUMMARY
# Standard cells only: macros are counted apart, and flops are every DFF cell.
array set count {cells 0 flops 0 slvt 0 rvt 0 lvt 0}
array set area {cells 0.0 macros 0.0}
set file [open $out/1_synth_stat.txt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^\s+(\d+)\s+(\S+)\s+((\S+_ASAP7_75t_\S+)|(fakeram\S+))$} $line -> number cell_area cell]} continue
    if {![string is double -strict $cell_area]} { error "no area for $cell" }
    if {[string match fakeram* $cell]} {
        set area(macros) [expr {$area(macros) + $cell_area}]
        continue
    }
    incr count(cells) $number
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {[string match DFF* $cell]} { incr count(flops) $number }
    switch -glob $cell {
        *_ASAP7_75t_SL { incr count(slvt) $number }
        *_ASAP7_75t_R { incr count(rvt) $number }
        *_ASAP7_75t_L { incr count(lvt) $number }
    }
}
close $file
set file [open $out/1_synth_summary.txt w]
puts $file [format "cells        %d" $count(cells)]
puts $file [format "flops        %d" $count(flops)]
puts $file [format "cell_area    %.1f um2" $area(cells)]
puts $file [format "macro_area   %.1f um2" $area(macros)]
puts $file [format "lvt          %d" $count(lvt)]
puts $file [format "rvt          %d" $count(rvt)]
puts $file [format "slvt         %d (%.1f%%)" $count(slvt) [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]
close $file
log [exec cat $out/1_synth_summary.txt]
