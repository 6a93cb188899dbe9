source flow/common.tcl
read_checkpoint $::env(LEVEL_DIR)/3_1_place_gp.odb
read_constraints
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(BUFFER_CELL) 0]

# ELECTRICAL REPAIR
set wire_limit {}
if {[env_value MAX_WIRE_LENGTH ""] ne ""} {
  set wire_limit [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
# The clock nets are left to the tree builder.
set clock_nets [get_nets [env_value CLOCK_PORTS clk]]
set_dont_touch $clock_nets
repair_design {*}$wire_limit
unset_dont_touch $clock_nets
detailed_placement

# TIMING REPAIR
# Setup is repaired on legal positions with a margin for the second
# legalization.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $::env(LEVEL_DIR)/reports
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay max -scenes ss -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_internal.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area > $reports/3_place_area.txt
report_stage 3_place

write_db $::env(LEVEL_DIR)/3_place.odb
