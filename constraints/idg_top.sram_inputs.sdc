# FLOW ONLY: the scope of one ECO step, not a mode of the design. Sign-off
# never reads this file, and no stage but flow/top/eco_sram_hold.tcl does.
#
# The shift constraints, with every hold endpoint taken out of the hold
# check but the SRAM pins, and those only for paths from the stream inputs.
# Flat timing budgets the ports from the tile registers nearest the mean
# clock arrival, earlier than the top's own port registers, and read these
# paths 12 ps below the top alone in the first build of 1.2 (top_route_17).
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
set_false_path -hold -to $other_endpoints
set_false_path -hold -to [all_outputs]
set other_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match {s_vis_*} $name] && ![string match {s_scr_*} $name]} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers -clock_pins] -to $sram_pins
set_false_path -hold -from $other_inputs -to $sram_pins
