read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set inst [$block findInst u_wbuf.u_bank0.u_macro]
if {$inst eq "NULL"} {
    puts stderr "no u_wbuf.u_bank0.u_macro"
    exit 1
}
# back to R0, pins facing west, in the same place
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $::env(BAD_DB)
