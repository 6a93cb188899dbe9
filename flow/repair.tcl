source flow/common.tcl

# SCENE
# One corner and one mode a session, as sign-off times them. With two corners
# loaded, the generated axil_clk took the slow corner's latency up to its gate
# at the fast corner too, so hold repair chased paths that sign-off does not
# have and missed some that it has.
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

# CONSTRAINTS
# The mode's own constraints. In the functional mode the scan enable stays
# free, as in the other stages, so that the hops of each chain keep their
# hold check there too.
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).$mode.sdc
if {$mode eq "func"} {
  foreach port [env_list FREE_PORTS] {
    unset_case_analysis [get_ports $port]
    set_false_path -setup -from [get_ports $port]
  }
}
read_wire_models

# PARASITICS
set parasitics $::env(REPAIR_PARASITICS)
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(LEVEL_DIR)/${label}.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -$parasitics
}
if {$parasitics ne "placement"} {
  global_route -start_incremental
}

proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

# STARTING POINT
# Every placed cell and its master, so that new and resized cells are found
# after the repair.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set start [worst_slacks]

# REPAIR
# The slow functional scene repairs setup before hold. Its buffers stay, since
# a removed buffer may be one that a faster scene added for hold.
if {"setup" in $steps} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# CHANGED CELLS
# A swap between Vt flavours keeps the footprint, so its wires stay. Any other
# change legalizes the cell with every other cell locked.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  set old [lindex [dict get $before $name] 0]
  if {$old eq $master} continue
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_footprint
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} new_footprint
  if {$old_footprint ne $new_footprint} {
    lappend changed $inst
  }
}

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

# WIRES
# Nets of changed cells lose their wires, so that the router lays them
# again. The global router follows the same nets.
set rerouted 0
if {$parasitics eq "extracted"} {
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
    puts "eco: net $name lays again"
    incr rerouted
  }
}
if {$parasitics ne "placement"} {
  global_route -end_incremental -congestion_report_file $reports/${label}_congestion.rpt
}
global_connect

# REPORT
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
}
set end [worst_slacks]
set added 0
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} { incr added }
}
set handle [open $reports/${label}.txt w]
puts $handle [format "scene %s %s, %s parasitics, steps %s" $corner $mode $parasitics [join $steps +]]
puts $handle [format "before setup %.1f ps (%d endpoints) hold %.1f ps (%d endpoints)" {*}$start]
puts $handle [format "after  setup %.1f ps (%d endpoints) hold %.1f ps (%d endpoints)" {*}$end]
puts $handle "cells added $added, changed footprint [expr {[llength $changed] - $added}], nets unrouted $rerouted"
close $handle
puts [exec cat $reports/${label}.txt]

write_db $database
