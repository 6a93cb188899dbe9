source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/5_3_eco.odb
set reports $::env(LEVEL_DIR)/reports
set name $::env(LEVEL)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# HAND-OFF
# The database and the DEF are written ahead of extraction, which drops the
# router's patches (small metal added for minimum area) from the wires.
set physical {}
foreach pattern [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
  lappend physical $pattern
}
write_verilog -remove_cells $physical $::env(LEVEL_DIR)/6_final.v
write_def $::env(LEVEL_DIR)/6_final.def
write_db $::env(LEVEL_DIR)/6_final.odb

# EXTRACTION
# The kit has one set of extraction rules, so both corners share the SPEF.
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/6_final.spef
read_spef -corner ss $::env(LEVEL_DIR)/6_final.spef
read_spef -corner ff $::env(LEVEL_DIR)/6_final.spef

# REPORTS
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_clock_skew -setup > $reports/6_final_skew.txt
report_clock_latency > $reports/6_final_latency.txt
report_design_area
report_stage 6_final
write_sdc $::env(LEVEL_DIR)/6_final.sdc
