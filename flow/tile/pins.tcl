set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set pin_length [expr {round(0.5 * $dbu)}]

proc tracks {layer direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$direction eq "y"} { return [$grid getGridY] }
  return [$grid getGridX]
}

# Bands that a pin keeps clear of: every supply strap on the layer, widened by
# the wide-metal spacing and half a pin.
proc strap_bands {layer direction} {
  set bands {}
  set clearance [expr {round(0.072 * $::dbu) + [[$::tech findLayer $layer] getWidth]}]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$direction eq "y"} {
          lappend bands [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend bands [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  return $bands
}

# The free track nearest to a wanted position.
proc nearest_track {wanted positions bands taken} {
  set best ""
  foreach position $positions {
    if {$position in $taken} continue
    set blocked 0
    foreach band $bands {
      if {$position >= [lindex $band 0] && $position <= [lindex $band 1]} { set blocked 1; break }
    }
    if {$blocked} continue
    if {$best eq "" || abs($position - $wanted) < abs($best - $wanted)} { set best $position }
  }
  if {$best eq ""} { error "no free track near $wanted" }
  return $best
}

# Ports sort by chain, then field, then bit, so that every bus is contiguous.
proc port_key {name} {
  if {![regexp {^(fwd|ret)_(?:in|out)_([a-z_]+?)(?:\[(\d+)\])?$} $name -> chain field bit]} {
    error "$name is not a chain port"
  }
  if {$bit eq ""} { set bit 0 }
  return [format "%s %-12s %04d" $chain $field $bit]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc place {name layer x y size_x size_y} {
  place_pin -pin_name $name -layer $layer \
    -location [list [microns $x] [microns $y]] -pin_size [list [microns $size_x] [microns $size_y]]
}

# CHAIN PINS
# Inputs stand on the west edge and each output on the east edge at exactly
# its input's offset and layer, so that abutted tiles meet on straight wires.
# Layers alternate by pin.
set inputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(fwd|ret)_in_} $name]} {
    lappend inputs [list [port_key $name] $name]
  }
}
set inputs [lsort -index 0 $inputs]

set layers [dict get [env_dict PIN_LAYERS] west]
set positions [dict create]
set bands [dict create]
set taken [dict create]
foreach layer $layers {
  dict set positions $layer [tracks $layer y]
  dict set bands $layer [strap_bands $layer y]
  dict set taken $layer {}
}

set low $pin_length
set span [expr {$die_height - 2 * $pin_length}]
set count [llength $inputs]
set index 0
foreach entry $inputs {
  set name [lindex $entry 1]
  set partner [regsub {_in_} $name {_out_}]
  if {[$block findBTerm $partner] eq "NULL"} { error "$name has no output partner $partner" }

  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set wanted [expr {$low + ($index + 0.5) * $span / $count}]
  set y [nearest_track $wanted [dict get $positions $layer] [dict get $bands $layer] [dict get $taken $layer]]
  dict lappend taken $layer $y

  set width [[$tech findLayer $layer] getWidth]
  place $name $layer [expr {$pin_length / 2}] $y $pin_length $width
  place $partner $layer [expr {$die_width - $pin_length / 2}] $y $pin_length $width
  incr index
}

# NORTH PINS
# Clock, reset, scan and strap pins face the clock channel. The clock takes
# the middle of the edge and the rest follow on both sides of it.
set layer [lindex [dict get [env_dict PIN_LAYERS] north] 0]
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(fwd|ret)_(in|out)_} $name] || $name eq "clk"} continue
  lappend others $name
}
set others [lsort -dictionary $others]

set pitch [expr {round(0.96 * $dbu)}]
set order [list clk]
set offsets [list 0]
set step 1
foreach name $others {
  lappend order $name
  lappend offsets [expr {($step + 1) / 2 * ($step % 2 ? -1 : 1)}]
  incr step
}

set positions [tracks $layer x]
set bands [strap_bands $layer x]
set taken {}
set width [[$tech findLayer $layer] getWidth]
foreach name $order offset $offsets {
  set wanted [expr {$die_width / 2 + $offset * $pitch}]
  set x [nearest_track $wanted $positions $bands $taken]
  lappend taken $x
  place $name $layer $x [expr {$die_height - $pin_length / 2}] $width $pin_length
}

puts "Placed [expr {2 * $count}] chain pins and [llength $order] north pins"
