source flow/setup.tcl

read_verilog $out/1_synth.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS KEPT PLAIN
set keep {}
set file [open $out/1_synth_reset_sync.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp "^$top/(.+)$" [string trim $line] -> name]} {
        lappend keep $name
    }
}
close $file
if {[llength $keep] == 0} {
    fail "no reset synchronizer flops listed by synthesis"
}
foreach name $keep {
    if {[$block findInst $name] eq "NULL"} {
        fail "reset synchronizer flop $name is not in the netlist"
    }
}

# SWAP TO SCAN FLOPS
# DFFHQNxN becomes SDFHxN of the same threshold. Both have only QN, so the
# data polarity is unchanged. SE goes to scan_en. SI is tied to scan_en as
# well until the chains are stitched, which keeps it constant in both modes.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    fail "no scan_en net"
}
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} continue
    if {$name in $keep} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        lappend refused "$name ($master)"
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        lappend refused "$name ($master)"
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $scan_enable
    incr swapped
}
if {[llength $refused]} {
    puts stderr [join $refused "\n"]
    fail "[llength $refused] flops have no scan equivalent"
}
puts "scan: $swapped flops swapped, [llength $keep] kept plain"

# FLOPS PER CLOCK DOMAIN
# Each scan flop's clock is traced back through clock gates and buffers to
# its port. Chains 0 to 14 hold clk flops, chain 15 the ring_clk flops.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}
array set domain {clk 0 ring_clk 0}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![info exists domain($source)]} {
        lappend unclocked [$inst getName]
        continue
    }
    incr domain($source)
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] scan flops reach neither clk nor ring_clk, e.g. [lindex $unclocked 0]"
}
set file [open $out/1_scan_domains.txt w]
puts $file [format "clk_flops       %d" $domain(clk)]
puts $file [format "ring_clk_flops  %d" $domain(ring_clk)]
puts $file [format "chains_0_14     %d flops each at most" [expr {($domain(clk) + 14) / 15}]]
puts $file [format "chain_15        %d flops" $domain(ring_clk)]
puts $file [format "plain_flops     %d" [llength $keep]]
close $file
puts [exec cat $out/1_scan_domains.txt]

write_db $out/1_scan.odb
write_verilog $out/1_scan.v
