source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/5_1_grt.odb
set reports $::env(LEVEL_DIR)/reports

# DETAILED ROUTING
# A level may stop the router early, and intermediate reports show what is
# left while it runs.
read_wire_models
set route_args [list -or_seed 1 -verbose 1 -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter [env_value ROUTE_END_ITERATION 64] -drc_report_iter_step 4]
detailed_route {*}$route_args

# ANTENNAS
# Each repair needs another routing pass over the nets that it changed.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_2_antennas.txt

write_db $::env(LEVEL_DIR)/5_2_route.odb
