read_db $::env(CHECK_DB)
set db [ord::get_db]

# every third logic cell to its SLVT twin, which has the same footprint
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $name -> stem vt] || [string match TAPCELL* $name]} continue
    if {[incr index] % 3} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    if {[$inst swapMaster $twin]} {
        incr swapped
    }
}
if {$swapped == 0} {
    puts stderr "slvt_cells: no cell swapped"
    exit 1
}
puts "slvt_cells: $swapped cells swapped to SLVT"
write_db $::env(BAD_DB)
