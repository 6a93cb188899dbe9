set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc macro_box {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}(\[./\].*)?\$" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro instance under $name"
}

proc bus_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Bands of the edge that a pin keeps clear of: supply straps on the pin layer
# that come within 5 um of the edge, widened by the spacing and a pin width.
proc strap_bands {edge layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set clearance [expr {round(0.072 * [[ord::get_db_tech] getDbUnitsPerMicron]) + [$tech_layer getWidth]}]
  set reach [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set bands {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
        if {$edge eq "west" && [$box xMin] < $reach} {
          lappend bands [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
        if {$edge eq "south" && [$box yMin] < $reach} {
          lappend bands [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  return $bands
}

# Places the named ports in order along an edge from a start position in um,
# one every pitch, on the next free track where a strap is in the way.
proc place_edge_pins {names edge layer start pitch} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [um [$tech_layer getWidth]]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set bands [strap_bands $edge $layer]
  set position [expr {$origin + round(($start - [um $origin]) / [um $step]) * $step}]
  set pitch_tracks [expr {max(1, round($pitch / [um $step]))}]
  foreach name $names {
    set blocked 1
    while {$blocked} {
      set blocked 0
      foreach band $bands {
        if {$position >= [lindex $band 0] && $position <= [lindex $band 1]} {
          set blocked 1
          incr position $step
          break
        }
      }
    }
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0.2 [um $position]] \
        -pin_size [list 0.4 $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list [um $position] 0.2] \
        -pin_size [list $width 0.4] -force_to_die_boundary
    }
    set position [expr {$position + $pitch_tracks * $step}]
  }
}

# WEST EDGE
# M4, from the SRAM band up: scan beside the strip below the first tile row,
# AXI4-Lite beside that row, then the resets, phase and clock at the spine.
# The tiles' scan pins are buffered in that strip, so their nets run along it
# to the edge and never cross a tile row.
set row1 [[$block findInst u_tile0] getBBox]
set row2 [[$block findInst u_tile7] getBBox]
set spine_y [um [expr {([$row1 yMax] + [$row2 yMin]) / 2}]]

place_edge_pins [bus_bits {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}] \
  west M4 [expr {[um [$row1 yMin]] + 4.0}] 0.576
place_edge_pins {rst_n axil_rst_n axil_phase} west M4 [expr {$spine_y - 3.0}] 0.96
place_edge_pins {clk} west M4 $spine_y 0.96
place_edge_pins [bus_bits {scan_en scan_in* scan_out*}] west M4 [expr {[um [[macro_box u_vis0] yMax]] + 1.0}] 0.384

# SOUTH EDGE
# M5, in the neighbor's order: visibility, screen, subgrid, each tdata from
# bit 0 up and then tvalid, tready, tlast. Each group is centred over the
# SRAMs that it writes or reads, the subgrid between the accumulators and the
# east edge where the drain sits.
set core [$block getCoreArea]
set groups [list \
  s_vis [um [expr {([[macro_box u_vis0] xMin] + [[macro_box u_vis1] xMax]) / 2}]] \
  s_scr [um [expr {([[macro_box u_scr_p0] xMin] + [[macro_box u_scr_q1] xMax]) / 2}]] \
  m_sg  [um [expr {([[macro_box u_acc0] xMin] + [$core xMax]) / 2}]]]
set stream_pitch 0.48
foreach {prefix centre} $groups {
  set names [concat [bus_bits ${prefix}_tdata*] ${prefix}_tvalid ${prefix}_tready ${prefix}_tlast]
  set start [expr {$centre - [llength $names] * $stream_pitch / 2.0}]
  place_edge_pins $names south M5 $start $stream_pitch
}

# CLOCK NET
# The core clock crosses the die from the west pin, and timing-driven
# placement would buffer it before the tree exists. The placement stage
# clears the mark again once its own repair has run.
[[ord::get_db_block] findNet clk] setDoNotTouch 1
