source flow/common.tcl

# HOLD AT THE SRAM PINS
# Paths from the stream inputs into the SRAM write data hold only a few
# picoseconds at FF in the top alone, and flat timing reads them about 12 ps
# lower, because it budgets the ports from the tile registers nearest the
# mean clock arrival (top_route_17: -2.8 ps). A hold session of the resizer
# with a larger margin on these paths put its buffers on the input stems,
# ahead of the stream header logic that shares them, after the SS setup
# session, and setup missed by 67.6 ps at SS. So this step puts delay
# buffers at the SRAM pins themselves, one pin a buffer, until each such pin
# holds SRAM_HOLD_MARGIN at FF in the shift mode: the other loads of a stem
# keep their wire. The register inputs that the other inputs reach get the
# same treatment (constraints/idg_top.sram_inputs.sdc). It runs on the
# routed database before the second route, which lays the new nets.
set reports $::env(LEVEL_DIR)/reports
set database $::env(LEVEL_DIR)/5_3_eco.odb
read_db $database
suppress_message STA 1212
foreach lib [concat $::env(LIBS_FF) [env_list MACRO_LIBS_FF]] {
  read_liberty $lib
}
restrict_cells
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).sram_inputs.sdc
read_wire_models

set spef $::env(LEVEL_DIR)/5_3_eco_sram_hold.spef
exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -exit -no_init flow/extract.tcl \
  >& $::env(LEVEL_DIR)/logs/5_3_eco_sram_hold_extract.log
read_spef $spef
file delete $spef

set block [ord::get_db_block]
set margin $::env(SRAM_HOLD_MARGIN)
set cell [lindex $::env(SRAM_HOLD_BUFFER) 0]
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The step's constraints leave only its two groups in the hold check.
proc sram_endpoints {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend found [list $pin [get_property $path slack]]
  }
  return $found
}

set start [sram_endpoints $margin]
set worst_before [expr {[llength $start] ? [tcl::mathfunc::min {*}[lmap item $start {lindex $item 1}]] : "none"}]
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set short [sram_endpoints $margin]
  if {![llength $short]} break
  foreach item $short {
    lassign $item pin slack
    incr added
    set name sramhold_$added
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]]
  }
  # The new nets carry no parasitics until they are extracted, which leaves
  # out their wire delay, in the safe direction for hold.
  puts "sram hold: round $round, [llength $short] pins under $margin ps, $added buffers so far"
}
set left [sram_endpoints $margin]

# PLACEMENT
# Only the new buffers move; every other cell is locked for the legaliser.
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
check_placement -verbose
global_route -end_incremental
global_connect

set handle [open $reports/5_3_eco_sram_hold.txt w]
puts $handle "SRAM and register pins under $margin ps at FF (shift, paths from the stream and AXI4-Lite inputs): [llength $start] before, worst $worst_before ps"
puts $handle "delay buffers added: $added ($cell)"
puts $handle "pins under $margin ps after, the new nets without wires: [llength $left]"
close $handle
puts "sram hold: [llength $start] pins under $margin ps (worst $worst_before ps), $added buffers, [llength $left] left"
write_db $database
