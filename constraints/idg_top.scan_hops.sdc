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
source constraints/idg_top.shift.sdc

proc scan_hop_pin {name} {
  return [expr {$name eq "SI" || [string match {scan_in\[*\]} $name]}]
}

set other_endpoints {}
foreach cell [get_cells *] {
  if {![regexp {^(SDFH|DFF|DHL|DLL|ICG|fakeram|idg_tile)} [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {CLK clk} || [scan_hop_pin $name]} continue
    lappend other_endpoints $pin
  }
}
foreach port [all_outputs] {
  if {![string match {scan_out\[*\]} [get_full_name $port]]} {
    lappend other_endpoints $port
  }
}
set_false_path -hold -to $other_endpoints
