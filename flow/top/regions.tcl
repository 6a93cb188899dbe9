# RETURN BUS
# The second stage of the return bus feeds the first stage of post and the
# read address and enable of the four screen SRAMs. Left free, the placer put
# it within 10 um of the first stage in the west column, and the 220 um to
# post fell on the paths behind it. It is held in the strip between the SRAM
# band and row 1, over the gap between the two screen pairs.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_ROW_HALO)]

proc instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

set band_top 0
foreach inst [instances u_*.u_ram] {
  set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
}
set row_bottom [[[lindex [instances u_tile0] 0] getBBox] yMin]
set gap_west 0
foreach inst [instances u_scr_p*.u_ram] {
  set gap_west [expr {max($gap_west, [[$inst getBBox] xMax])}]
}
set gap_east [[$block getDieArea] xMax]
foreach inst [instances u_scr_q*.u_ram] {
  set gap_east [expr {min($gap_east, [[$inst getBBox] xMin])}]
}

set region [odb::dbRegion_create $block ret_post]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $gap_west [expr {$band_top + $halo}] $gap_east [expr {$row_bottom - $halo}]
set group [odb::dbGroup_create $region ret_post]
foreach inst [concat [instances ret_post_*] [instances u_ret_post_gate*]] {
  $group addInst $inst
}
puts [format "return bus: %d cells of the second stage held in (%.2f %.2f) to (%.2f %.2f) um" \
  [llength [$group getInsts]] [ord::dbu_to_microns $gap_west] [ord::dbu_to_microns [expr {$band_top + $halo}]] \
  [ord::dbu_to_microns $gap_east] [ord::dbu_to_microns [expr {$row_bottom - $halo}]]]
