source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/2_floorplan.odb
read_constraints

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
# Inserted on the global placement, before the chains are stitched, so that
# the spare flops join them (flow/spares.tcl).
if {[env_value SPARE_CELLS ""] ne ""} {
  source flow/spares.tcl
  insert_spares
}

# SCAN CHAINS
source flow/scan.tcl
stitch_scan_chains $::env(SCAN_CHAINS) [env_value SCAN_FIRST_CHAIN 0] $::env(SCAN_STRIP_WIDTH)

# SUPPLY
# Buffers from timing-driven placement and chain ends join the supply nets.
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 3_1_place_gp

write_db $::env(LEVEL_DIR)/3_1_place_gp.odb
