source flow/common.tcl

# NETLIST
read_physical
read_timing
read_verilog $::env(LEVEL_DIR)/1_synth.v
link_design $::env(LEVEL)
restrict_cells

# OUTLINE AND MACROS
source $::env(FLOORPLAN_TCL)

# TRACKS
make_level_tracks

# SCAN FLOPS
source flow/scan.tcl
replace_scan_flops $::env(SCAN_ENABLE)

# WELL TIES
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

# KEEP-OUTS
# Hard blockages of a level come after the well ties, which they leave free.
foreach script [env_list KEEPOUT_TCL] {
  source $script
}

# POWER GRID
source $::env(PDN_TCL)

# PINS
# Pins go in last, so that they can keep clear of the straps.
source $::env(PINS_TCL)

write_db $::env(LEVEL_DIR)/2_floorplan.odb
