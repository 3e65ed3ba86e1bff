lassign $argv source port timing_type target
set file [open $source]
set text [read $file]
close $file

# the pin's group, braces included
set start [string first "pin(\"$port\")" $text]
if {$start < 0} {
    puts stderr "missing_arc: no pin $port in $source"
    exit 1
}
set depth 0
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
        incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
        break
    }
}
set group [string range $text $start $index]

# A timing group holds one level of nested groups.
set removed 0
foreach timing [regexp -all -inline {\n\s*timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}} $group] {
    if {[regexp "timing_type : $timing_type;" $timing]} {
        set group [string map [list $timing ""] $group]
        incr removed
    }
}
if {$removed == 0} {
    puts stderr "missing_arc: pin $port has no $timing_type arc"
    exit 1
}
set file [open $target w]
puts -nonewline $file [string replace $text $start $index $group]
close $file
puts "missing_arc: the $timing_type arc of $port taken out of $target"
