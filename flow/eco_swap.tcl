source flow/common.tcl

# SCENE
# The ECO's last round, one corner and mode a session like the others. It
# swaps Vt flavours only, which keeps every footprint, so the routed wires
# stay as they are.
lassign [split $::env(REPAIR_SCENE) :] corner mode steps
set steps [split $steps +]
set reports $::env(LEVEL_DIR)/reports
set label $::env(REPAIR_LABEL)
set database $::env(REPAIR_DB)

read_db $database
suppress_message STA 1212
foreach lib [concat $::env(LIBS_[string toupper $corner]) [env_list MACRO_LIBS_[string toupper $corner]]] {
  read_liberty $lib
}
restrict_cells

set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).$mode.sdc
read_wire_models

# The parasitics come from a session of its own (flow/extract.tcl), since
# extraction here would drop the router's patches from the database that this
# session writes.
set spef $::env(LEVEL_DIR)/${label}.spef
exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -exit -no_init flow/extract.tcl \
  >& $::env(LEVEL_DIR)/logs/${label}_extract.log
read_spef $spef
file delete $spef

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]
}
set start [worst_slacks]

# FLAVOURS
proc other_flavour {master order} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} { return "" }
  set position [lsearch $order $flavour]
  if {$position < 0 || $position == [llength $order] - 1} { return "" }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $order [expr {$position + 1}]]]
  if {![llength $cells]} { return "" }
  return [lindex $cells 0]
}

proc sequential {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]
}

# SLEW
# The driver of each net over its slew limit takes a faster flavour.
proc swap_for_slew {} {
  set swapped 0
  for {set round 0} {$round < 3 && [sta::max_slew_violation_count]} {incr round} {
    set drivers [dict create]
    set listing $::env(LEVEL_DIR)/reports/${::label}_slew.txt
    report_check_types -max_slew -violators > $listing
    set handle [open $listing]
    set pins {}
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend pins [get_pins $name]
      }
    }
    close $handle
    foreach pin $pins {
      set driver $pin
      if {[get_property $pin direction] ne "output"} {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      }
      if {$driver eq ""} continue
      set inst [get_cells -of_objects $driver]
      if {[is_spare_name [get_full_name $inst]]} continue
      dict set drivers [get_full_name $inst] $inst
    }
    set changed 0
    dict for {name inst} $drivers {
      set faster [other_flavour [get_property $inst ref_name] {R L SL}]
      if {$faster eq ""} continue
      replace_cell $inst $faster
      incr changed
    }
    if {!$changed} break
    incr swapped $changed
  }
  puts "vt swaps for slew: $swapped"
}

# SETUP
# On each failing path the logic cell with the longest delay that has a
# faster flavour takes it, and the paths are timed again. The resizer's own
# Vt-swap sequence is not used: on a routed database it crashed in the
# global router's callback (signal 11), and with the router's incremental
# mode opened it took the wires off the nets of the cells that it swapped.
proc swap_for_setup {margin} {
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set changed [dict create]
    foreach path $paths {
      set best ""
      set longest -1
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [get_cells -of_objects $pin]
          set master [get_property $inst ref_name]
          set delay [expr {$arrival - $previous}]
          if {![sequential $master] && ![dict exists $changed [get_full_name $inst]]
              && [other_flavour $master {R L SL}] ne "" && $delay > $longest} {
            set best $inst
            set longest $delay
          }
        }
        set previous $arrival
      }
      if {$best eq ""} continue
      replace_cell $best [other_flavour [get_property $best ref_name] {R L SL}]
      dict set changed [get_full_name $best] 1
    }
    if {![dict size $changed]} break
    incr swapped [dict size $changed]
  }
  puts "vt swaps for setup: $swapped"
}

# HOLD
# On each failing path the logic cell nearest the endpoint that has a slower
# flavour takes it, and the paths are timed again.
proc swap_for_hold {margin} {
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set changed [dict create]
    foreach path $paths {
      set points [lreverse [get_property $path points]]
      foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[sequential $master] || [dict exists $changed [get_full_name $inst]]} continue
        set slower [other_flavour $master {SL L R}]
        if {$slower eq ""} continue
        replace_cell $inst $slower
        dict set changed [get_full_name $inst] 1
        break
      }
    }
    if {![dict size $changed]} break
    incr swapped [dict size $changed]
  }
  puts "vt swaps for hold: $swapped"
}

# REPAIR
if {"slew" in $steps} {
  swap_for_slew
}
if {"setup" in $steps} {
  swap_for_setup $::env(SWAP_SETUP_MARGIN)
}
if {"hold" in $steps} {
  swap_for_hold $::env(SWAP_HOLD_MARGIN)
}

# FOOTPRINTS
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the swap round added $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_footprint
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_footprint
  if {$old_footprint ne $new_footprint} {
    error "the swap round changed the footprint of $name from $old to $new"
  }
  incr swaps
}

# REPORT
set end [worst_slacks]
set handle [open $reports/${label}.txt w]
puts $handle [format "scene %s %s, extracted parasitics, Vt swaps for %s" $corner $mode [join $steps +]]
puts $handle [format "before setup %.1f ps (%d endpoints) hold %.1f ps (%d endpoints) slew %d pins" {*}$start]
puts $handle [format "after  setup %.1f ps (%d endpoints) hold %.1f ps (%d endpoints) slew %d pins" {*}$end]
puts $handle "cells swapped $swaps"
close $handle
puts [exec cat $reports/${label}.txt]

write_db $database
