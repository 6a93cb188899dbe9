source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/5_3_eco.odb
set reports $::env(LEVEL_DIR)/reports

# SCAN BUFFERS OF THE TILES
# Each scan pin of a tile has a buffer of its own outside the channels, and
# the plain wire between them climbs a channel on M3: the global router takes
# no wire over a tile. The top alone times the tile's scan input through its
# view, whose setup and hold constraints are scalars, so the slow edge at the
# pin costs the tile's input buffer more than the view shows, and no repair
# sees it. In flat timing of top_route_14 the BUFx4 of u_tile2's scan_in[1]
# drove 31 fF of wire, the tile's input hold buffer took 144.9 ps, and setup
# missed by 4.2 ps at SS; the same buffer as a BUFx12f gained 21.7 ps there
# on the same wires. Moving these buffers in the floorplan instead
# (top_route_15) mended that path but moved the whole placement, and two
# input-port paths that hold only a few picoseconds then missed. So the
# routed database keeps its placement, and every such buffer weaker than
# ECO_SCAN_BUFFER is resized to it, in its own Vt flavour, before the
# second route lays its wires again.
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
global_route -start_incremental

regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} $::env(ECO_SCAN_BUFFER) -> target_strength -
regsub {_ASAP7_75t_(R|L|SL)$} $::env(ECO_SCAN_BUFFER) {} target_footprint
set changed {}
set found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^scanbuf_u_tile\d+_scan_(in|out)_\d+$} $name]} continue
  incr found
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> strength flavour]} {
    error "scan buffer $name is a $master, not a buffer of the kit"
  }
  if {$strength >= $target_strength} continue
  set new_master [[ord::get_db] findMaster ${target_footprint}_ASAP7_75t_$flavour]
  if {$new_master eq "NULL"} { error "no cell ${target_footprint}_ASAP7_75t_$flavour" }
  if {![$inst swapMaster $new_master]} { error "$name could not take $master's place" }
  puts "eco: $name $master -> [$new_master getName]"
  lappend changed $inst
}
if {$found != 32} { error "found $found scan buffers of the tiles, not 32" }

# The resized cells are legalized with every other cell locked, and their
# nets lose their wires, so that the second route lays them again.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/5_3_eco_scan_buffers_congestion.rpt
global_connect

set handle [open $reports/5_3_eco_scan_buffers.txt w]
puts $handle "scan buffers of the tiles $found, resized to $target_footprint [llength $changed], nets unrouted [dict size $nets]"
close $handle
puts [exec cat $reports/5_3_eco_scan_buffers.txt]

write_db $::env(LEVEL_DIR)/5_3_eco.odb
