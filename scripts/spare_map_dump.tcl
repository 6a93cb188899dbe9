# Dumps a placed database for scripts/spare_map.py: the die, the core, every
# macro and hard blockage, and every standard cell with its class: spare,
# chain (the tile's chain stage registers, fwd_out_* and ret_out_*),
# accumulator (the lanes' accumulate registers), register, or cell.
# Fill, decap and well ties are left out. Inputs: CHECK_DB, MAP_DUMP.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(MAP_DUMP) w]
proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { puts $out "blockage [box_um [$blockage getBBox]]" }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    puts $out "macro [box_um [$inst getBBox]] $name"
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  if {[string match spare_g* $name]} {
    set class spare
  } elseif {[$master isSequential] && [regexp {^(fwd_out|ret_out)} $name]} {
    set class chain
  } elseif {[$master isSequential] && [string match *accumulator_* $name]} {
    set class accumulator
  } elseif {[$master isSequential]} {
    set class register
  } else {
    set class cell
  }
  puts $out "$class [box_um [$inst getBBox]] $name"
}
close $out
