# u_tile1 moves up by ten M6 tracks, so its chain pins leave their
# partners on u_tile0 and u_tile2.
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tile [$block findInst u_tile1]
if {$tile eq "NULL"} { error "no u_tile1" }
set pitch [[[ord::get_db_tech] findLayer M6] getPitch]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation $x [expr {$y + 10 * $pitch}]
puts "Moved u_tile1 up by [expr {10 * $pitch}] database units"
write_db $::env(FAULT_DB)
