source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/5_3_eco.odb

# LOAD-SIDE REPEATERS
# A net whose loads sit together far from their driver reaches them with the
# slew of its whole wire. repair_design mends such a net at the driver's end:
# on the top it put a repeater beside the old one in the channel between the
# rows, 72 um north of 24 scan-enable pins of post, which kept 326.6 ps of slew
# at FF against 320 allowed. This step gives each such group of loads a
# repeater of its own at their centre, before the ECO's electrical repair and
# second route. Slew is read on the extracted wires at both corners, with the
# ECO's margin.
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spef $::env(LEVEL_DIR)/5_3_eco_split.spef
exec env EXTRACT_DB=$::env(LEVEL_DIR)/5_3_eco.odb EXTRACT_SPEF=$spef openroad -exit -no_init flow/extract.tcl \
  >& $::env(LEVEL_DIR)/logs/5_3_eco_split_extract.log
read_spef -corner ss $spef
read_spef -corner ff $spef
file delete $spef

set margin [env_value ECO_SLEW_MARGIN 0]
set distance [env_value ECO_SPLIT_DISTANCE 30]
set radius [env_value ECO_SPLIT_RADIUS 15]
set cell [lindex [get_lib_cells [env_value ECO_SPLIT_CELL BUFx4_ASAP7_75t_L]] 0]

proc location {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object eq "NULL"} {
    set box [[lindex [[sta::sta_to_db_port $pin] getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Load pins whose slew misses the limit less the margin, at either corner.
# Every Liberty limit here is 320 ps and the constraints set none, so the
# tighter limit is set on the design for this listing only.
set limit [expr {[env_value ECO_SLEW_LIMIT 320] * (1.0 - $margin / 100.0)}]
set_max_transition $limit [current_design]
set listing $::env(LEVEL_DIR)/reports/5_3_eco_split_slew.txt
report_check_types -max_slew -violators > $listing
set loads [dict create]
set handle [open $listing]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
close $handle

# GROUPS
# The tight loads of a net are taken in clusters: the one farthest from the
# driver and every other tight load within the radius of it. A cluster
# qualifies when its centre lies more than the set distance from the driver
# and it holds several loads, since the load capacitance is what a repeater
# at the loads takes off the long wire; a lone far load is a long wire, which
# repair_design mends with repeaters along it. The repeater takes every load
# of the net within the radius of the centre, and stands at the centre.
set min_loads [env_value ECO_SPLIT_MIN_LOADS 4]
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set added 0
dict for {net pins} $loads {
  set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  lassign [location $driver] dx dy
  set rest {}
  foreach pin $pins {
    lappend rest [list $pin {*}[location $pin]]
  }
  while {[llength $rest]} {
    set seed [lindex [lsort -real -decreasing -index 3 [lmap item $rest {
      list {*}$item [expr {abs([lindex $item 1] - $dx) + abs([lindex $item 2] - $dy)}]
    }]] 0]
    lassign $seed - sx sy
    set cluster {}
    set left {}
    foreach item $rest {
      if {abs([lindex $item 1] - $sx) + abs([lindex $item 2] - $sy) <= $radius * $dbu} {
        lappend cluster $item
      } else {
        lappend left $item
      }
    }
    set rest $left
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
    set far [expr {abs($dx - $x) + abs($dy - $y)}]
    set group {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      lassign [location $pin] px py
      if {abs($px - $x) + abs($py - $y) <= $radius * $dbu} {
        lappend group $pin
      }
    }
    set where "[llength $cluster] tight loads at ([microns $x], [microns $y]) um, [microns $far] um from [get_full_name $driver]"
    if {$far < $distance * $dbu || [llength $group] < $min_loads} {
      puts "eco split: $net keeps its driver: $where, [llength $group] loads in reach"
      continue
    }
    incr added
    set name eco_split_$added
    insert_buffer -buffer_cell $cell -load_pins $group -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name ${name}_net
    puts "eco split: $net takes a repeater for [llength $group] loads: $where"
  }
}

# PLACEMENT
# Only the new repeaters move; every other cell is locked for the legaliser.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    puts "eco split: [$inst getName] [[$inst getMaster] getName] at ([microns [$box xMin]], [microns [$box yMin]]) um"
  }
}
puts "eco split: $added repeaters"
write_db $::env(LEVEL_DIR)/5_3_eco.odb
