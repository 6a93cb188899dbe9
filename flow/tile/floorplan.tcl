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
# Pins stand in a margin of four rows. The right margin grows until the die
# width is an odd multiple of half the M5 pitch (24 nm), and the upper margin
# until the height is twice the track offset modulo the pitch on both M4
# (48 nm, offset 12 nm) and M6 (64 nm, offset 20 nm), so that a tile turned by
# 180 degrees keeps its pins on the same tracks as an upright one.
set margin [expr {4 * $row_height}]
proc rotation_margin {margin core rules} {
  set extra 0
  while 1 {
    set size [expr {2 * $margin + $core + $extra}]
    set fits 1
    foreach {pitch offset} $rules {
      if {$size % $pitch != (2 * $offset) % $pitch} {
        set fits 0
      }
    }
    if {$fits} {
      return [expr {$margin + $extra}]
    }
    incr extra
  }
}
set nm [expr {$dbu / 1000}]
set right_margin [rotation_margin $margin $core_width [list [expr {48 * $nm}] [expr {12 * $nm}]]]
set top_margin [rotation_margin $margin $core_height \
  [list [expr {48 * $nm}] [expr {12 * $nm}] [expr {64 * $nm}] [expr {20 * $nm}]]]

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
