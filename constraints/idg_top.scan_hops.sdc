# FLOW ONLY: the repair scope of one ECO session, not a mode of the design.
# Sign-off never reads this file (signoff/idg_top.toml names the func and
# shift constraints alone), and no other stage does.
#
# The ECO's extra FF shift session (idg_top_ECO_SCAN_HOLD_MARGIN in
# flow/top.mk) keeps 10 ps of hold on the scan hops, the paths into the scan
# input of a flop or a tile and out to a scan output port. Run on the whole
# shift mode, it also buffered functional endpoints that the shift mode
# times: in run top_route_12 it put a hold buffer on the input stem of
# s_vis_tdata[2], ahead of the SRAM write data and of
# u_vis_in.header_error, after the slow corner's setup session had run, and
# that endpoint then missed setup by 6.4 ps at SS in sign-off. Here the shift
# constraints are read as they are, and every other hold endpoint is taken
# out of this session's hold check, so that its repair touches the hops
# alone. The other sessions repair every endpoint at their own margin.
#
# The paths from the stream inputs into the SRAMs keep the same margin.
# Flat timing budgets the ports from the tile registers nearest the mean
# clock arrival, earlier than the top's own port registers, and read them
# +1.5 ps at FF in release 1.1 and -2.8 ps (s_scr_tdata[113] into
# u_scr_p0.u_ram) in the first build of 1.2, where the top alone held them
# by its 3 ps; this session read that path at +9.3 ps, so flat timing sat
# 12 ps below the top alone there. Their SRAM pins stay in this session's
# hold check for paths from a stream input alone, and those inputs' minimum
# delay is 6 ps earlier here, so that the session's margin comes to 16 ps
# on them. A hold buffer goes in ahead of the violating SRAM pins only, so
# the other loads of an input stem keep their wire.
source constraints/idg_top.shift.sdc
set_input_delay {*}$core_outside -min -6 [get_ports -filter "direction == input" {s_vis_* s_scr_*}]

proc scan_hop_pin {name} {
  return [expr {$name eq "SI" || [string match {scan_in\[*\]} $name]}]
}

set other_endpoints {}
set sram_pins {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(SDFH|DFF|DHL|DLL|ICG|fakeram|idg_tile)} $master]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {CLK clk} || [scan_hop_pin $name]} continue
    if {[string match fakeram* $master]} {
      lappend sram_pins $pin
      continue
    }
    lappend other_endpoints $pin
  }
}
set other_inputs {}
foreach port [all_inputs] {
  if {![string match {s_vis_*} [get_full_name $port]] && ![string match {s_scr_*} [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers -clock_pins] -to $sram_pins
set_false_path -hold -from $other_inputs -to $sram_pins
foreach port [all_outputs] {
  if {![string match {scan_out\[*\]} [get_full_name $port]]} {
    lappend other_endpoints $port
  }
}
set_false_path -hold -to $other_endpoints
