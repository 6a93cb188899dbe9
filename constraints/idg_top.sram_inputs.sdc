# FLOW ONLY: the scope of one ECO step, not a mode of the design. Sign-off
# never reads this file, and no stage but flow/top/eco_sram_hold.tcl does.
#
# The shift constraints, with every hold endpoint taken out of the hold
# check but two groups: the SRAM pins, for paths from the stream inputs, and
# the register inputs, for paths from every other input. Flat timing budgets
# the ports from the tile registers nearest the mean clock arrival, earlier
# than the top's own, and read both groups below zero at FF in release 1.2's
# builds (top_route_20: -18.8 ps into the SRAMs; top_route_21: -2.4 ps into
# tbl_wdata; top_route_22: -2.0 ps from axil_phase). The stream inputs' paths
# into registers stay out, because their stems feed the header logic.
source constraints/idg_top.shift.sdc

set sram_pins {}
set other_endpoints {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(SDFH|DFF|DHL|DLL|ICG|fakeram|idg_tile)} $master]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {CLK clk}} continue
    if {[string match fakeram* $master]} {
      lappend sram_pins $pin
    } else {
      lappend other_endpoints $pin
    }
  }
}
set_false_path -hold -to [all_outputs]
set stream_inputs {}
set other_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[string match {s_vis_*} $name] || [string match {s_scr_*} $name]} {
    lappend stream_inputs $port
  } else {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers -clock_pins] -to $sram_pins
set_false_path -hold -from $other_inputs -to $sram_pins
set_false_path -hold -from [all_registers -clock_pins] -to $other_endpoints
set_false_path -hold -from $stream_inputs -to $other_endpoints
