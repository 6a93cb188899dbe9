# SPARE CELLS
# Groups of spare gates and flops for a later metal-only fix (doc/plan.rst,
# section Spare cells). The global placement stage inserts them after the
# global placer and before the chains are stitched, so that the spare flops
# join the scan chains, and before legalization and the tree, so that every
# other cell is legalized around them.
#
# Settings:
#   SPARE_CELLS   kind:master words, the mix of one group in placing order
#   SPARE_HOLD    the tie cell that holds every spare input of a group
#   SPARE_GRID    "columns rows": group places on a regular grid over the core
#   SPARE_PLACES  "x,y x,y ...": group places in um, where no grid is given
#   SPARE_ROWS    rows that one group spans (2 by default)
#   SPARE_SEARCH_UM how far from its place a group may stand (in x; rows are
#                 tried nearest first up to the same distance in y)
#
# Each group g gets the instances spare_gNN_KIND and the holding tie
# spare_gNN_hold, whose output is the net spare_gNN_lo. The spare flops hang
# on the level's clock net like its other registers, and the tree builder
# takes them in. (A clock gate of their own with its enable tied off is not
# used: OpenSTA reads its output as a constant even with the test enable
# free, so the flow would leave the spare flops untimed.) Every instance is
# FIRM, so no legalization moves it. The gates and ties are also dont_touch;
# the flops are not, because the tree builder reconnects their clock pins
# and the hold repair their scan inputs (both stop on a dont_touch
# instance), and is_spare_name keeps the flow's own resizing off them.

proc spare_prefix {} { return spare_g }

proc spare_place_list {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set places {}
  if {[env_value SPARE_GRID ""] ne ""} {
    lassign $::env(SPARE_GRID) columns rows
    set width [expr {[$core xMax] - [$core xMin]}]
    set height [expr {[$core yMax] - [$core yMin]}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend places [list \
          [expr {round([$core xMin] + ($column + 0.5) * $width / $columns)}] \
          [expr {round([$core yMin] + ($row + 0.5) * $height / $rows)}]]
      }
    }
  } else {
    foreach place [env_list SPARE_PLACES] {
      lassign [split $place ,] x y
      lappend places [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
  return $places
}

# Rectangles that no spare may touch: macros with the level's halo, hard
# blockages (the channels between tiles), fixed standard cells (well ties,
# pins' cells) and groups already placed.
proc spare_obstacles {block} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round([env_value MACRO_ROW_HALO 0] * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# Rows by their lower edge, with their x extent and orientation.
proc spare_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  return $rows
}

proc spare_row_covers {rows y x0 x1} {
  if {![dict exists $rows $y]} { return "" }
  foreach span [dict get $rows $y] {
    lassign $span a b orient top
    if {$a <= $x0 && $x1 <= $b} { return [list $orient $top] }
  }
  return ""
}

# Connects a pin to a net that may be dont_touch (the top's clock net is),
# and leaves the net's mark as it was.
proc spare_connect {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_count [env_value SPARE_ROWS 2]
  set search [expr {round([env_value SPARE_SEARCH_UM 12] * $dbu)}]

  set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  set clock [[$block findBTerm [env_value CTS_ROOT_NET clk]] getNet]
  if {$enable eq "NULL" || $clock eq "NULL"} { error "spares: no scan enable or clock net" }

  # The group's cells, each with its master and width, split over the rows
  # so that the rows come out about equally long.
  set members {}
  foreach word $::env(SPARE_CELLS) {
    lassign [split $word :] kind name
    lappend members [list $kind $name]
  }
  lappend members [list hold $::env(SPARE_HOLD)]
  set total 0
  set cells {}
  foreach member $members {
    lassign $member kind name
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend cells [list $kind $master [$master getWidth]]
    incr total [$master getWidth]
  }
  # Widest first, each into the row that is shortest so far.
  set layout {}
  set widths [lrepeat $row_count 0]
  set order [lsort -integer -decreasing -stride 3 -index 2 [concat {*}$cells]]
  foreach {kind master width} $order {
    set row 0
    for {set r 1} {$r < $row_count} {incr r} {
      if {[lindex $widths $r] < [lindex $widths $row]} { set row $r }
    }
    lappend layout [list $kind $master $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  set span [tcl::mathfunc::max {*}$widths]

  set rows [spare_rows $block]
  set row_ys [lsort -integer [dict keys $rows]]
  set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
  set obstacles [spare_obstacles $block]
  set core [$block getCoreArea]

  set report [open $::env(LEVEL_DIR)/reports/spares.txt w]
  puts $report "# group place_x place_y x y (um): the lower left corner of the group"
  set index 0
  set held {}
  set held_nets {}
  foreach place [spare_place_list $block] {
    lassign $place tx ty
    # Lower left corner nearest the place, on a row and a site, clear of
    # every obstacle and inside the rows.
    set best {}
    set candidates {}
    foreach y $row_ys {
      set dy [expr {abs($y + $row_count * $row_height / 2 - $ty)}]
      if {$dy > $search} continue
      set origin [expr {[$core xMin] + (($tx - $span / 2 - [$core xMin]) / $site_width) * $site_width}]
      for {set step 0} {$step * $site_width <= $search} {incr step} {
        foreach sign {1 -1} {
          if {$step == 0 && $sign < 0} continue
          set x [expr {$origin + $sign * $step * $site_width}]
          lappend candidates [list [expr {$dy + $step * $site_width}] $x $y]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate cost x y
      set box [list $x $y [expr {$x + $span}] [expr {$y + $row_count * $row_height}]]
      if {[spare_overlaps $box $obstacles]} continue
      set fits 1
      for {set r 0} {$r < $row_count} {incr r} {
        if {[spare_row_covers $rows [expr {$y + $r * $row_height}] $x [expr {$x + $span}]] eq ""} { set fits 0; break }
      }
      if {!$fits} continue
      set best [list $x $y]
      break
    }
    if {$best eq ""} { error "spares: no free place for group $index near [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]" }
    lassign $best gx gy
    set tag [format "%s%02d" [spare_prefix] $index]

    set low [odb::dbNet_create $block ${tag}_lo]
    foreach item $layout {
      lassign $item kind master row x
      set inst [odb::dbInst_create $block $master ${tag}_$kind]
      set y [expr {$gy + $row * $row_height}]
      lassign [spare_row_covers $rows $y $gx [expr {$gx + $span}]] orient
      $inst setOrient $orient
      $inst setLocation [expr {$gx + $x}] $y
      $inst setPlacementStatus FIRM
      set name [$master getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "hold"} {
          if {[$iterm isOutputSignal]} { spare_connect $iterm $low }
        } elseif {[$master isSequential]} {
          switch -- $pin {
            CLK { spare_connect $iterm $clock }
            SE { spare_connect $iterm $enable }
            D { spare_connect $iterm $low }
          }
          # SI and QN are left to the chain stitcher.
        } elseif {[$iterm isInputSignal]} {
          spare_connect $iterm $low
        }
      }
      if {![$master isSequential]} {
        lappend held $inst
      }
    }
    lappend held_nets $low
    puts $report [format "%s %.3f %.3f %.3f %.3f" $tag [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] \
      [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
    lappend obstacles [list $gx $gy [expr {$gx + $span}] [expr {$gy + $row_count * $row_height}]]
    incr index
  }
  close $report
  # Supply pins join their nets first: a dont_touch cell refuses them.
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  puts "spares: $index groups of [llength $layout] cells, [expr {$span / double($dbu)}] um by $row_count rows"
}

