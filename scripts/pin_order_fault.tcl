# Bits 0 and 1 of the visibility data trade places on the south edge, so the
# stream no longer runs LSB first.
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set shapes {}
foreach name {s_vis_tdata[0] s_vis_tdata[1]} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no pin $name" }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach shape $shapes other [lreverse $shapes] {
  set bpin [lindex $shape 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin {*}[lrange $other 1 end]
}
puts "Swapped the shapes of s_vis_tdata\[0\] and s_vis_tdata\[1\]"
write_db $::env(FAULT_DB)
