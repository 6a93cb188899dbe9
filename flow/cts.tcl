source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/3_place.odb
set ::clock_tree_building 1
read_constraints
estimate_parasitics -placement

# LEVEL STEPS BEFORE THE TREE
foreach script [env_list CTS_PRE_TCL] {
  source $script
}

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is well below the
# platform's default clock estimate. The tree builder's dummy loads name an
# inverter that the platform's LEF does not have, so none are used.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -dont_use_dummy_load {*}[env_list CTS_ARGS]
set_propagated_clock [all_clocks]

# LEVEL STEPS AFTER THE TREE
foreach script [env_list CTS_POST_TCL] {
  source $script
}

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_building 0
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# SETUP REPAIR
# Hold is repaired afterwards in one session for each corner and mode.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $::env(LEVEL_DIR)/reports
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
report_clock_skew -setup > $reports/4_cts_skew.txt
report_clock_latency > $reports/4_cts_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_stage 4_cts

write_db $::env(LEVEL_DIR)/4_cts.odb
