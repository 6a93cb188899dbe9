source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/5_3_eco.odb
set reports $::env(LEVEL_DIR)/reports

set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# ELECTRICAL REPAIR
# Slew and capacitance are repaired on the extracted wires of both corners
# before the block is laid again. A hold buffer or a repeater left in a
# channel after routing drove up to 392 ps of slew into post at SS. A level
# may ask for a margin, since the second route moves every wire again.
set spef $::env(LEVEL_DIR)/5_3_eco_route.spef
exec env EXTRACT_DB=$::env(LEVEL_DIR)/5_3_eco.odb EXTRACT_SPEF=$spef openroad -exit -no_init flow/extract.tcl \
  >& $::env(LEVEL_DIR)/logs/5_3_eco_route_extract.log
read_spef -corner ss $spef
read_spef -corner ff $spef
file delete $spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin [env_value ECO_SLEW_MARGIN 0]
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend moved $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "eco: repair_design changed [llength $moved] cells"

# WIRES
# The router cannot add nets to a routed block: with the old wires in place it
# laid every net again over them. So every signal wire goes, and the router
# lays the block again along the guides, which the repair sessions updated
# for the nets that they changed. It does so even where no net changed,
# because those sessions extract in the session that writes the database,
# which drops the router's patches.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
puts "eco: [llength $open_nets] nets to lay again"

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
  error "nets without guides: [lrange $unguided 0 19]"
}

# DETAILED ROUTING
read_wire_models
set route_args [list -or_seed 1 -verbose 1 -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter [env_value ROUTE_END_ITERATION 64] -drc_report_iter_step 4]
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_3_antennas.txt

write_db $::env(LEVEL_DIR)/5_3_eco.odb
