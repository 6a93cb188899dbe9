if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL chain_pins: no database to read"
  exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tile_count 8
set failed 0

proc nm {value} {
  return [format %.0f [expr {1000.0 * $value / $::dbu}]]
}

# Layer and centre across the track direction of a chain pin of a tile.
proc pin_place {iterm} {
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set box [$iterm getBBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list $layer [expr {([$box yMin] + [$box yMax]) / 2.0}] [$box dy]]
  }
  return [list $layer [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box dx]]
}

# Distance from a position to the nearest track of the top's grid.
proc track_offset {layer position} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} { return "" }
  set best ""
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin count step
    set last [expr {$origin + ($count - 1) * $step}]
    if {$position < $origin - $step || $position > $last + $step} continue
    set nearest [expr {min($count - 1, max(0, round(($position - $origin) / double($step))))}]
    set offset [expr {abs($position - ($origin + $nearest * $step))}]
    if {$best eq "" || $offset < $best} { set best $offset }
  }
  return $best
}

# TILES
set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
  set inst [$block findInst u_tile$index]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    puts "FAIL chain_pins: u_tile$index is missing or not a macro"
    exit 1
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "FAIL chain_pins: u_tile$index is not placed"
    exit 1
  }
  lappend tiles $inst
}

set chain_pins {}
foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
  if {[regexp {^(fwd|ret)_(in|out)_} [$mterm getName]]} { lappend chain_pins [$mterm getName] }
}
set out_pins [lsearch -all -inline -regexp $chain_pins {_out_}]
if {[llength $out_pins] == 0} {
  puts "FAIL chain_pins: the tile has no chain pins"
  exit 1
}

# PARTNER OFFSETS
# Tile t feeds tile t + 1 on both chains. Tiles that abut in a row must meet
# on the same layer within one track, so each east pin is compared with its
# partner on the next tile. Two tiles abut when they share rows and no more
# than the specification's 10 um channel lies between them. The U-turn from
# the east end of row 1 to row 2 is a routed wire and has no partner rule.
set channel [expr {10.0 * $dbu}]
set pair_worst [dict create]
set apart {}
set separate {}
set pairs 0
for {set index 0} {$index < $tile_count - 1} {incr index} {
  set from [lindex $tiles $index]
  set to [lindex $tiles [expr {$index + 1}]]
  set from_box [$from getBBox]
  set to_box [$to getBBox]
  set gap [expr {max([$to_box xMin] - [$from_box xMax], [$from_box xMin] - [$to_box xMax])}]
  set overlap [expr {min([$to_box yMax], [$from_box yMax]) - max([$to_box yMin], [$from_box yMin])}]
  if {$gap > $channel || $overlap <= 0} {
    lappend separate "[$from getName] to [$to getName]"
    continue
  }
  foreach name $out_pins {
    set partner [regsub {_out_} $name {_in_}]
    set out_iterm [$from findITerm $name]
    set in_iterm [$to findITerm $partner]
    if {$in_iterm eq "NULL"} {
      lappend apart "[$to getName] has no $partner"
      continue
    }
    lassign [pin_place $out_iterm] out_layer out_position
    lassign [pin_place $in_iterm] in_layer in_position
    set layer [$out_layer getName]
    if {$in_layer ne $out_layer} {
      lappend apart "[$from getName]/$name on $layer, [$to getName]/$partner on [$in_layer getName]"
      continue
    }
    set offset [expr {abs($out_position - $in_position)}]
    if {![dict exists $pair_worst $layer] || $offset > [lindex [dict get $pair_worst $layer] 0]} {
      dict set pair_worst $layer [list $offset "[$from getName]/$name"]
    }
    set pitch [$out_layer getPitch]
    if {$offset > $pitch} {
      lappend apart "[$to getName]/$partner is [nm $offset] nm off [$from getName]/$name, one track is [nm $pitch] nm"
    }
    incr pairs
  }
}

# TRACKS
# A straight top-level wire lands on a pin only when the pin's track runs
# through the pin. Every chain pin of every tile is measured against the
# top's own grid, and the worst offset is kept by row and layer.
set track_worst [dict create]
set off_track [dict create]
set missed {}
foreach inst $tiles {
  set row [expr {[$inst getOrient] eq "R0" ? "row 1 (R0)" : "row 2 ([$inst getOrient])"}]
  foreach name $chain_pins {
    set iterm [$inst findITerm $name]
    lassign [pin_place $iterm] layer position width
    set offset [track_offset $layer $position]
    if {$offset eq ""} {
      lappend missed "[$inst getName]/$name has no [$layer getName] track of the top"
      continue
    }
    set key "$row [$layer getName]"
    if {![dict exists $track_worst $key] || $offset > [lindex [dict get $track_worst $key] 0]} {
      dict set track_worst $key [list $offset "[$inst getName]/$name"]
    }
    if {$offset > 0} { dict incr off_track $key }
    if {2 * $offset > $width} {
      lappend missed "[$inst getName]/$name is [nm $offset] nm off its [$layer getName] track, so the track misses the [nm $width] nm pin"
    }
  }
}

# REPORT
puts "partner offsets, abutting tiles (not abutting: [expr {[llength $separate] ? [join $separate {, }] : {none}}])"
dict for {layer worst} $pair_worst {
  puts [format "  %-4s worst %4s nm  %s" $layer [nm [lindex $worst 0]] [lindex $worst 1]]
}
puts "track offsets, top grid"
foreach key [lsort [dict keys $track_worst]] {
  set worst [dict get $track_worst $key]
  set count [expr {[dict exists $off_track $key] ? [dict get $off_track $key] : 0}]
  puts [format "  %-18s worst %4s nm  %5d pins off track  %s" $key [nm [lindex $worst 0]] $count [lindex $worst 1]]
}

if {$pairs == 0 || [llength $apart]} {
  puts "FAIL chain_pins partners: $pairs pairs checked, [llength $apart] apart: [join [lrange $apart 0 9] {; }]"
  set failed 1
} else {
  puts "PASS chain_pins partners: $pairs pairs of abutting tiles on the same layer within one track"
}
if {[llength $missed]} {
  puts "FAIL chain_pins tracks: [llength $missed] pins: [join [lrange $missed 0 9] {; }]"
  set failed 1
} else {
  puts "PASS chain_pins tracks: [expr {[llength $tiles] * [llength $chain_pins]}] tile pins each crossed by a top track"
}
exit $failed
