lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Whatever read scan_in[3] now reads scan_en, which is 1 in shift, so chain 3
# shifts in constant ones and every other chain is unchanged.
set count [regsub -all {\(scan_in\[3\]\)} $text {(scan_en)} text]
if {$count == 0} {
    puts stderr "broken_chain: nothing in $source reads scan_in\[3\]"
    exit 1
}
set file [open $target w]
puts -nonewline $file $text
close $file
puts "broken_chain: $count pins moved from scan_in\[3\] to scan_en in $target"
