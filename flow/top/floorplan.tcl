set block [ord::get_db_block]

# PROCEDURES
# Instances are found by the top-level name, so a wrapper level in the
# netlist (u_vis0/u_ram or u_vis0.u_ram) does not matter.
proc macro_instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}(\[./\].*)?\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance under $name"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Moves an instance east by whole sites and up by whole rows from the target
# until its pins on the given layers sit on their tracks, and returns the
# origin in um. Vertical layers fix the x step and horizontal layers the y
# step. With a y step of "grid", y moves by the manufacturing grid instead
# and down when y_sign is -1, for a hard macro that keeps its own rows.
proc aligned_origin {inst orient x y layers {y_step row} {y_sign 1}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x0 [expr {[$core xMin] + int(ceil(($x * $dbu - [$core xMin]) / double([$site getWidth]))) * [$site getWidth]}]
  if {$y_step eq "grid"} {
    set grid_step [expr {round([$tech getManufacturingGrid])}]
    set y0 [expr {round($y * $dbu / $grid_step) * $grid_step}]
    set y_size [expr {$y_sign * $grid_step}]
    set limit 1000
  } else {
    set y0 [expr {[$core yMin] + int(ceil(($y * $dbu - [$core yMin]) / double([$site getHeight]))) * [$site getHeight]}]
    set y_size [$site getHeight]
    set limit 64
  }
  $inst setOrient $orient

  set origin [list $x0 $y0]
  foreach axis {0 1} direction {VERTICAL HORIZONTAL} step_size [list [$site getWidth] $y_size] {
    set pins {}
    foreach layer $layers {
      if {[[$tech findLayer $layer] getDirection] ne $direction} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend pins $iterm
          break
        }
      }
    }
    set found 0
    for {set step 0} {$step < ($axis ? $limit : 64) && !$found} {incr step} {
      lset origin $axis [expr {($axis ? $y0 : $x0) + $step * $step_size}]
      $inst setLocation {*}$origin
      set found 1
      foreach iterm $pins {
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$axis} {
          lassign [$grid getGridPatternY 0] first count pitch
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lassign [$grid getGridPatternX 0] first count pitch
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {($centre - $first) % $pitch != 0} {
          set found 0
        }
      }
    }
    if {!$found} {
      error "no on-track origin for [$inst getName] $orient near $x $y on $layers"
    }
  }
  return [list [um [lindex $origin 0]] [um [lindex $origin 1]]]
}

# SIZES
set tile_master [[$block findInst u_tile0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[macro_instance u_vis0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set nterm_master [[macro_instance u_nterm] getMaster]
set nterm_width [um [$nterm_master getWidth]]

set core_margin 2.16          ;# rails stay inside the die; multiple of the row and M4 pitches
set row_channel 2.0           ;# between tiles in a row
set spine_channel 8.0         ;# clock spine between the tile rows
set west_column 40.0          ;# clock entry, AXI4-Lite, feeder output, return chain end
set uturn_column 8.64         ;# forward chain turn at the east end
set pair_channel 12.0         ;# shared pin channel of a facing SRAM pair
set nterm_channel 10.0        ;# pin channel of u_nterm

# OUTLINE
# Fixed at RTL freeze.
set width 327.402
set height 250.830
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
make_level_tracks

# TILES
# Row 2 lies against the core top, rotated, so that its own north edge with
# the clock pins faces the spine and its chains run east to west. Row 1 lies
# one channel below it in R0. A tile is a hard macro with its own rows and
# rails, so its origin follows the M4 and M6 tracks of its chain pins on the
# manufacturing grid, not the top's site rows, and each row moves down to the
# first such origin. In x the tiles keep to the sites and their M5 pins.
set row2_y [expr {$height - $core_margin - $tile_height}]
set x [expr {$core_margin + $west_column}]
for {set column 0} {$column < 4} {incr column} {
  set inst [$block findInst u_tile[expr {7 - $column}]]
  set origin [aligned_origin $inst R180 $x $row2_y {M4 M6 M5} grid -1]
  place_macro -macro_name [$inst getName] -location $origin -orientation R180 -exact
  set row2_y [lindex $origin 1]
  set x [expr {[lindex $origin 0] + $tile_width + $row_channel}]
}

set row1_y [expr {$row2_y - $spine_channel - $tile_height}]
set x [expr {$core_margin + $west_column}]
for {set column 0} {$column < 4} {incr column} {
  set inst [$block findInst u_tile$column]
  set origin [aligned_origin $inst R0 $x $row1_y {M4 M6 M5} grid -1]
  place_macro -macro_name u_tile$column -location $origin -orientation R0 -exact
  set row1_y [lindex $origin 1]
  set x [expr {[lindex $origin 0] + $tile_width + $row_channel}]
}

set east [um [[[$block findInst u_tile3] getBBox] xMax]]
set east [expr {max($east, [um [[[$block findInst u_tile4] getBBox] xMax]])}]
if {$east + $uturn_column > $width - $core_margin} {
  error "the tiles end at $east um and leave no U-turn column"
}

# SRAM BAND
# Upright macros flush with the core bottom, pins on M4. Facing pairs share
# one pin channel, u_nterm has its own. West to east they follow the stream
# pins: visibility, screen, subgrid. Gaps between the pairs stay at 16 um or
# less, which leaves the widest area at the east end for post and the drain.
set band_gap [expr {($width - 2 * $core_margin - $nterm_width - $nterm_channel - 8 * $sram_width - 4 * $pair_channel) / 5.0}]
set band_gap [expr {min($band_gap, 16.0)}]

proc place_sram {name x orient} {
  set inst [macro_instance $name]
  set origin [aligned_origin $inst $orient $x $::core_margin M4]
  place_macro -macro_name [$inst getName] -location $origin -orientation $orient -exact
  return [um [[$inst getBBox] xMax]]
}

set x [place_sram u_nterm $core_margin MY]
set x [expr {$x + $nterm_channel}]
foreach {left right} {u_vis0 u_vis1 u_scr_p0 u_scr_p1 u_scr_q0 u_scr_q1 u_acc0 u_acc1} {
  set x [place_sram $left $x MY]
  set x [place_sram $right [expr {$x + $pair_channel}] R0]
  set x [expr {$x + $band_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# Soft blockages keep the placer out of the SRAM pin channels, where the pin
# escapes need the tracks, and leave room for hold buffers.
proc channel_blockage {left right top} {
  set left_box [[macro_instance $left] getBBox]
  set right_box [[macro_instance $right] getBBox]
  create_blockage -soft -region [list [um [$left_box xMax]] [um [$left_box yMin]] \
    [um [$right_box xMin]] [um $top]]
}
channel_blockage u_nterm u_vis0 [[[macro_instance u_nterm] getBBox] yMax]
foreach {left right} {u_vis0 u_vis1 u_scr_p0 u_scr_p1 u_scr_q0 u_scr_q1 u_acc0 u_acc1} {
  channel_blockage $left $right [[[macro_instance $left] getBBox] yMax]
}

# CHANNELS
# The channels between the tiles are closed by hard blockages once the well
# ties are in (flow/top/channels.tcl).
set spine_south [[[$block findInst u_tile0] getBBox] yMax]
set spine_north [[[$block findInst u_tile7] getBBox] yMin]
puts [format "spine channel %.3f um, row 1 at %.3f um, row 2 at %.3f um" \
  [um [expr {$spine_north - $spine_south}]] [um [[[$block findInst u_tile0] getBBox] yMin]] [um $spine_north]]

# REPORT
puts "outline [format %.3f $width] x [format %.3f $height] um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-24s %-16s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
