source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints
set reports $::env(LEVEL_DIR)/reports

# ROUTING RESOURCES
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(LAYER_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose {*}[env_list GRT_ARGS]

# ELECTRICAL AND TIMING REPAIR
# Each repair legalizes its cells and routes again only the nets it touched.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# ANTENNAS
# The kit's LEF carries no antenna rules and no diode, so a repair runs only
# where a check finds something, and then fails loudly without a diode.
if {[check_antennas -report_file $reports/5_1_antennas.txt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt
report_stage 5_1_grt

write_db $::env(LEVEL_DIR)/5_1_grt.odb
