# Row 2 moves up by 2 um, so the channel between the rows exceeds 10 um, and
# the first flop found moves into the middle of that channel.
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_tile4 u_tile5 u_tile6 u_tile7} {
  set tile [$block findInst $name]
  if {$tile eq "NULL"} { error "no $name" }
  lassign [$tile getLocation] x y
  $tile setPlacementStatus PLACED
  $tile setLocation $x [expr {$y + 2 * $dbu}]
}

set south [[[$block findInst u_tile0] getBBox] yMax]
set north [[[$block findInst u_tile7] getBBox] yMin]
set west [[[$block findInst u_tile1] getBBox] xMin]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $west [expr {($south + $north) / 2}]
    puts "Moved row 2 up by 2 um and [$inst getName] into the channel"
    break
  }
}
write_db $::env(FAULT_DB)
