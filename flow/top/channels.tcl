# Fixes a cell on the free sites nearest to its location, on the first of the
# ten rows nearest to it that has room. With a reserve, the cell and every
# cell already there keep that much of the row, so that a resize in place
# overlaps nothing. A
# hard blockage keeps the channels clear, so every later legalization would
# push the spine out of them, and the scan buffers of the tiles must stay
# right below their pins.
proc fix_on_row {inst {reserve 0}} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [expr {max([$master getWidth], $reserve)}]
  lassign [$inst getLocation] x y
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] - $width || $x > [$box xMax]} continue
    lappend rows [list $row [expr {abs([$box yMin] - $y)}]]
  }
  foreach entry [lrange [lsort -integer -index 1 $rows] 0 9] {
    set row [lindex $entry 0]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [$box yMin]
    set taken {}
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] < $row_y + [$master getHeight] && [$other_box yMax] > $row_y} {
        lappend taken [list [$other_box xMin] [expr {max([$other_box xMax], [$other_box xMin] + $reserve)}]]
      }
    }
    set start [expr {[$box xMin] + round(($x - [$box xMin]) / double($site_width)) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set candidate [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free sites for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# A cell fixed in a channel row stands in an n-well of its own, because the
# channel's blockages keep fill out of those rows, and sign-off's LVS wants a
# tap in every n-well (10 spine buffers of top_route_11 failed it). Such a
# cell is fixed with a well tie abutting its east side, in the same row and
# orientation, so that the two share the well.
proc fix_with_well_tie {inst} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
  fix_on_row $inst [expr {[[$inst getMaster] getWidth] + [$tap_master getWidth]}]
  set tap [odb::dbInst_create $block $tap_master welltie_[$inst getName]]
  $tap setOrient [$inst getOrient]
  $tap setLocation [[$inst getBBox] xMax] [[$inst getBBox] yMin]
  $tap setPlacementStatus FIRM
  return $tap
}

# CHANNELS
# The channels between neighbouring tiles: three in each row and the spine
# channel between the rows, as boxes in database units.
proc channel_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach {left right} {0 1 1 2 2 3 7 6 6 5 5 4} {
    set left_box [[$block findInst u_tile$left] getBBox]
    set right_box [[$block findInst u_tile$right] getBBox]
    lappend boxes [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
  }
  set west {}
  set east {}
  foreach index {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_tile$index] getBBox]
    lappend west [$box xMin]
    lappend east [$box xMax]
  }
  lappend boxes [list [tcl::mathfunc::min {*}$west] [[[$block findInst u_tile0] getBBox] yMax] \
    [tcl::mathfunc::max {*}$east] [[[$block findInst u_tile7] getBBox] yMin]]
  return $boxes
}

# Hard blockages cover every channel except the fixed cells inside it (well
# ties, and the clock spine once it is built), which occupy their own sites.
# A fixed cell under a blockage fails the legalizer's row check, so the
# blockages are cut around them. Any earlier hard blockage over a channel is
# replaced.
proc block_channels {} {
  set block [ord::get_db_block]
  set channels [channel_boxes]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }

  set count 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set holes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend holes [list [expr {max([$box xMin], $x0)}] [expr {max([$box yMin], $y0)}] \
          [expr {min([$box xMax], $x1)}] [expr {min([$box yMax], $y1)}]]
      }
    }

    # Slabs between the holes' edges in y, and in each slab the spans
    # between the holes that cross it.
    set edges [list $y0 $y1]
    foreach hole $holes {
      lappend edges [lindex $hole 1] [lindex $hole 3]
    }
    set edges [lsort -integer -unique $edges]
    for {set index 1} {$index < [llength $edges]} {incr index} {
      set bottom [lindex $edges [expr {$index - 1}]]
      set top [lindex $edges $index]
      set cuts {}
      foreach hole $holes {
        if {[lindex $hole 1] < $top && [lindex $hole 3] > $bottom} {
          lappend cuts [list [lindex $hole 0] [lindex $hole 2]]
        }
      }
      set x $x0
      foreach cut [lsort -integer -index 0 $cuts] {
        if {[lindex $cut 0] > $x} {
          odb::dbBlockage_create $block $x $bottom [lindex $cut 0] $top
          incr count
        }
        set x [expr {max($x, [lindex $cut 1])}]
      }
      if {$x < $x1} {
        odb::dbBlockage_create $block $x $bottom $x1 $top
        incr count
      }
    }
  }
  puts "channels: [llength $channels] channels under $count hard blockages"
}

# SCAN PINS
# The scan pins of the tiles face the spine channel, where no repeater may
# stand. Each one gets a buffer of its own, and the wire between them is a
# plain wire that no repair touches. The buffers of the two end columns stand
# in the west column and the U-turn column beside the pin, about 30 um away
# along the channel. The others stand in the strip right below row 1, where
# the router reaches them through the channels between the tiles, about
# 100 um of M2 to M4. The global router laid the wire of an end tile that way
# too, and the tile's weak scan output driver then missed setup by 52 ps at
# SS. Repair may resize the buffer in
# place, so each one keeps 2 um of its row. Left to the repair steps, the
# far tiles' scan outputs were repeated through cells that legalization had
# moved out of the channel, and missed their budget by 190 ps at SS.
proc escape_scan_pins {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CHANNEL_BUFFER)]
  set strip_y [expr {[[[$block findInst u_tile0] getBBox] yMin] - 3000}]
  set west [[[$block findInst u_tile0] getBBox] xMin]
  set east [[[$block findInst u_tile3] getBBox] xMax]
  set count 0
  foreach index {0 1 2 3 4 5 6 7} {
    set tile [$block findInst u_tile$index]
    set tile_box [$tile getBBox]
    foreach iterm [$tile getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction bit]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      set name scanbuf_u_tile${index}_scan_${direction}_$bit
      set buffer [odb::dbInst_create $block $master $name]
      set plain [odb::dbNet_create $block ${name}_wire]
      $iterm disconnect
      $iterm connect $plain
      if {$direction eq "out"} {
        [$buffer findITerm A] connect $plain
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $plain
      }
      $plain setDoNotTouch 1
      lassign [$iterm getAvgXY] - x y
      if {[$tile_box xMin] == $west} {
        $buffer setLocation [expr {$west - 4000}] $y
      } elseif {[$tile_box xMax] == $east} {
        $buffer setLocation [expr {$east + 2500}] $y
      } else {
        $buffer setLocation $x $strip_y
      }
      fix_on_row $buffer 2000
      incr count

      # An east tile's scan output has about 400 um to go to the west edge.
      # Repeaters that repair placed on the straight line to the port were
      # legalized far from it and left segments of 160 um (137 ps at SS), so
      # this path gets its repeaters here: down the U-turn column to the
      # strip and west along it, one every 60 um.
      if {$direction eq "out" && [$tile_box xMax] == $east} {
        lassign [$buffer getLocation] bx by
        set stops {}
        for {set stop_y [expr {$by - 60000}]} {$stop_y > $strip_y} {set stop_y [expr {$stop_y - 60000}]} {
          lappend stops [list $bx $stop_y]
        }
        for {set stop_x $bx} {$stop_x > $west} {set stop_x [expr {$stop_x - 60000}]} {
          lappend stops [list $stop_x $strip_y]
        }
        lappend stops [list [expr {$west - 4000}] $strip_y]
        set repeater_master [[ord::get_db] findMaster $::env(CHANNEL_REPEATER)]
        set stage 0
        set driver $buffer
        foreach stop $stops {
          set repeater [odb::dbInst_create $block $repeater_master ${name}_$stage]
          set output [odb::dbNet_create $block ${name}_${stage}_net]
          [$driver findITerm Y] disconnect
          [$driver findITerm Y] connect $output
          [$repeater findITerm A] connect $output
          [$repeater findITerm Y] connect $net
          $repeater setLocation {*}$stop
          fix_on_row $repeater 2000
          set driver $repeater
          incr stage
        }
      }
    }
  }
  puts "channels: $count scan pins of the tiles buffered outside the channels"
}

escape_scan_pins
block_channels
