proc stop {message} {
    puts stderr "path_groups: $message"
    exit 1
}

foreach name {FLOW_HOME GRADE PATHS_DB PATHS_PARASITICS PATHS_REPORT PATHS_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set ::env(FLOW_OUT) [file dirname $::env(PATHS_REPORT)]
set ::env(NUM_THREADS) 4
source flow/setup.tcl
# A synthesized netlist is timed without wires, as a measure of logic depth.
if {[file extension $::env(PATHS_DB)] eq ".v"} {
    read_verilog $::env(PATHS_DB)
    link_design $top
} else {
    read_db $::env(PATHS_DB)
    source flow/settings.tcl
}

# PARASITICS AND CLOCKS
# A SPEF and the routed tree, placement estimates with ideal clocks
# (placement) or with the built tree (tree), or none.
set parasitics $::env(PATHS_PARASITICS)
if {$parasitics eq "none"} {
    read_constraints constraints/func.sdc
} elseif {$parasitics eq "placement"} {
    read_constraints constraints/func.sdc
    estimate_parasitics -placement
} elseif {$parasitics eq "tree"} {
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    if {![file exists $parasitics]} {
        stop "no SPEF at $parasitics"
    }
    read_spef $parasitics
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
}

# GROUPS
# A path's group is its start and end register with bit and generate
# indices taken out, so that the bits of one bus and the copies of one unit
# fall together.
proc register_name {pin} {
    set name [get_full_name $pin]
    regsub {/[A-Z]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {_reg$} $name {} name
    return $name
}

set limit $::env(PATHS_LIMIT)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set groups {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key [list [register_name $start] [register_name $end]]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
    }
    set entry [dict get $groups $key]
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    if {$slack < [lindex $entry 1]} {
        set entry [list [lindex $entry 0] $slack [get_full_name $start] [get_full_name $end]]
    }
    dict set groups $key $entry
}

# REPORT
# Groups by worst slack, each with its number of failing endpoints and its
# worst path.
set rows {}
dict for {key entry} $groups {
    lappend rows [concat $key $entry]
}
set rows [lsort -real -index 3 $rows]
set file [open $::env(PATHS_REPORT) w]
puts $file [format "grade %s, period %s ps, setup at SS in func, endpoints under %s ps" $::env(GRADE) $core_period $limit]
puts $file [format "%d endpoints, %d groups" [llength $paths] [llength $rows]]
puts $file ""
foreach row $rows {
    lassign $row from to count slack start end
    puts $file [format "%8.1f ps %6d  %s -> %s" $slack $count $from $to]
    puts $file [format "                    worst: %s -> %s" $start $end]
}

# NAMED GROUPS
# The worst path of each group that the plan names, whatever its slack.
# Registers are matched by name, so a group whose names match nothing says
# so rather than drop out.
set named {
    "corner-turn read"              {cells u_cturn.read_* u_cturn.u_array.*select*} {cells cturn_row_codes*}
    "merge into the lanes"          {cells u_ctrl.*merge_select*}       {cells u_lane*}
    "corner-turn format to banks"   {cells cturn_row_format*}           {pins u_wbuf.u_bank*.u_macro/addr_in* u_wbuf.u_bank*.u_macro/ce_in}
    "descriptor to head addresses"  {ports desc_*}                      {cells head_bank_address*}
    "row counter"                   {cells *}                           {cells u_ring.rows*}
    "stall counter"                 {cells *}                           {cells u_ring.stalls*}
    "funnel shifter"                {cells u_unpack.g_funnel*}          {cells *}
    "advance into clock gates"      {cells *}                           {pins *u_icg/ENA}
    "skid and op_ready"             {ports op_ready}                    {cells *}
    "fill inputs"                   {ports fill_*}                      {cells *}
    "fill_ready"                    {cells *}                           {ports fill_ready}
    "descriptor inputs"             {ports desc_*}                      {cells *}
    "desc_ready"                    {cells *}                           {ports desc_ready}
    "operand outputs"               {cells *}                           {ports op_valid op_data* op_tag* op_last}
    "ring inputs"                   {ports ring_in_*}                   {cells *}
    "ring outputs"                  {cells *}                           {ports ring_out_*}
}
proc objects {spec} {
    set kind [lindex $spec 0]
    set patterns [lrange $spec 1 end]
    switch $kind {
        cells { return [get_cells $patterns] }
        pins  { return [get_pins $patterns] }
        ports { return [get_ports $patterns] }
    }
}
puts $file ""
puts $file "named groups, worst path"
foreach {label from_spec to_spec} $named {
    set from [objects $from_spec]
    set to [objects $to_spec]
    if {![llength $from] || ![llength $to]} {
        puts $file [format "%-30s matches nothing" $label]
        continue
    }
    set worst [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {![llength $worst]} {
        puts $file [format "%-30s no timed path" $label]
        continue
    }
    set path [lindex $worst 0]
    puts $file [format "%-30s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
puts [exec cat $::env(PATHS_REPORT)]
