set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}

# CORE SIZE
# The core holds the synthesized cells at the starting utilization. Scan
# replacement, taps and repair buffers come on top of that figure.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {$cell_area / $::env(UTILIZATION)}]

set site_width [$site getWidth]
set row_height [$site getHeight]
set core_width [expr {$site_width * round(sqrt($core_area) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# MARGINS
# Pins stand in a margin of four rows. The right and upper margins grow until
# the die measures an odd multiple of half an M4 and M5 pitch (24 nm), so that
# a tile turned by 180 degrees keeps its M4 and M5 pins on the same tracks as
# an upright one.
set margin [expr {4 * $row_height}]
proc rotation_margin {margin core pitch} {
  set size [expr {2 * $margin + $core}]
  return [expr {$margin + (($pitch / 2 - $size) % $pitch + $pitch) % $pitch}]
}
set pitch [expr {round(0.048 * $dbu)}]
set right_margin [rotation_margin $margin $core_width $pitch]
set top_margin [rotation_margin $margin $core_height $pitch]

set die_width [expr {$margin + $core_width + $right_margin}]
set die_height [expr {$margin + $core_height + $top_margin}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
    [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]

puts [format "Tile die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns $die_width] [microns $die_height] [microns $core_width] [microns $core_height]]
puts [format "Synthesized cell area %.1f um2, core utilization %.3f" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$cell_area / $core_width / $core_height}]]
