# Writes what scripts/spare_places.py needs from a placed database: the core,
# every obstacle to a spare group (macros with the level's halo, hard
# blockages) and the place of every register of the level.
# Inputs: CHECK_DB, PLACES_DUMP, MACRO_ROW_HALO (um).
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo [expr {[info exists ::env(MACRO_ROW_HALO)] ? $::env(MACRO_ROW_HALO) : 0}]
set out [open $::env(PLACES_DUMP) w]
set core [$block getCoreArea]
puts $out "core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "obstacle [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]"
  } elseif {[$master isSequential] && ![string match spare_g* [$inst getName]]} {
    puts $out "register [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]"
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  puts $out "obstacle [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
close $out
