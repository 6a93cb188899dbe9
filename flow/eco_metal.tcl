# METAL-ONLY ECO
# Maps a netlist patch onto the spare cells of a released final database and
# routes the touched nets again, so that no cell is added, moved or resized
# and the fill stays: only the metal layers change (doc/plan.rst, section
# Spare cells).
#
# Inputs: LEVEL, LEVEL_DIR (the ECO's folder, which holds start.odb, the
# released database), ECO_PATCH (a Tcl file of the commands below), and the
# level's layout settings. Writes LEVEL_DIR/6_final.odb, .def and .v, and
# reports/eco_metal.txt with every connection that changed.
#
# Patch commands:
#   eco_take SPARE            frees a spare: its inputs leave the holding tie
#   eco_connect INST PIN NET  connects a pin to a net (made if it is new)
#   eco_disconnect INST PIN   leaves a pin open
#   eco_buffer NET SPARE      re-drives every load of NET through the spare
#                             buffer or the pair of spare inverters given
source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/start.odb
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# STARTING POINT
# Every cell's master, place and orientation, so that the patch can be held
# to the metal layers.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set ::eco_log {}
set ::eco_nets [dict create]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::eco_nets [$net getName] $net }
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc eco_disconnect {name pin} {
  set inst [eco_inst $name]
  set iterm [eco_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  eco_touch $net
  $inst setDoNotTouch 0
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  lappend ::eco_log "disconnect $name/$pin from [$net getName]"
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend ::eco_log "remove net [$net getName]"
    dict unset ::eco_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

proc eco_connect {name pin net_name} {
  set block [ord::get_db_block]
  set inst [eco_inst $name]
  set iterm [eco_iterm $inst $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend ::eco_log "new net $net_name"
  }
  if {[$iterm getNet] ne "NULL"} { eco_disconnect $name $pin }
  $inst setDoNotTouch 0
  $iterm connect $net
  eco_touch $net
  lappend ::eco_log "connect $name/$pin to $net_name"
}

proc eco_take {name} {
  if {![is_spare_name $name]} { error "eco: $name is no spare cell" }
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_g*_lo [$net getName]]} {
      eco_disconnect $name [[$iterm getMTerm] getName]
    }
  }
}

proc eco_buffer {net_name args} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "eco: no net $net_name" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
  }
  if {[llength [$net getBTerms]]} { error "eco: $net_name reaches a port; re-drive its cell loads by hand" }
  set source $net_name
  set index 0
  foreach spare $args {
    eco_take $spare
    set master [[[eco_inst $spare] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { error "eco: $spare ($master) is neither a buffer nor an inverter" }
    eco_connect $spare A $source
    set source ${net_name}_eco[incr index]
    eco_connect $spare Y $source
  }
  foreach load $loads {
    eco_connect {*}$load $source
  }
}

# PATCH
global_route -start_incremental
source $::env(ECO_PATCH)
global_route -end_incremental

# ONLY METAL
# Every cell keeps its master, place and orientation, and none comes or goes.
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend faults "added $name"
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $before $name]} { lappend faults "changed $name: [dict get $before $name] to $now" }
}
if {[llength [$block getInsts]] != [dict size $before]} { lappend faults "cell count [dict size $before] to [llength [$block getInsts]]" }
if {[llength $faults]} { error "eco: the patch changed more than metal: [lrange $faults 0 9]" }

# The spares that the patch took keep their dont_touch mark off, since they
# now do work; every untouched spare keeps its own.
set taken {}
foreach inst [$block getInsts] {
  if {[is_spare_name [$inst getName]] && ![$inst isDoNotTouch] && ![[$inst getMaster] isSequential] &&
      ![string match ICG* [[$inst getMaster] getName]]} {
    lappend taken [$inst getName]
  }
}

# WIRES
# As in the ECO route: the router cannot add a net to a routed block, so every
# signal wire goes and the block is laid again along its guides, which the
# incremental global route renewed for the touched nets.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco: nets without guides: [lrange $unguided 0 19]"
}
read_wire_models
detailed_route -or_seed 1 -verbose 1 -output_drc $reports/eco_metal_drc.rpt \
  -droute_end_iter [env_value ROUTE_END_ITERATION 64] -drc_report_iter_step 4

# An antenna repair would add diodes, which a metal-only change cannot: the
# check only reports.
check_antennas -report_file $reports/eco_metal_antennas.txt

# RECORD
set handle [open $reports/eco_metal.txt w]
puts $handle "# metal-only ECO of $::env(LEVEL) from $::env(LEVEL_DIR)/start.odb, patch $::env(ECO_PATCH)"
puts $handle "spares taken: [lsort $taken]"
puts $handle "nets touched: [lsort [dict keys $::eco_nets]]"
puts $handle [join $::eco_log \n]
close $handle
puts [join $::eco_log \n]

# HAND-OFF
# Fill stays as it was: it is part of the base layers.
set physical {}
foreach pattern [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
  lappend physical $pattern
}
write_verilog -remove_cells $physical $::env(LEVEL_DIR)/6_final.v
write_def $::env(LEVEL_DIR)/6_final.def
write_db $::env(LEVEL_DIR)/6_final.odb
