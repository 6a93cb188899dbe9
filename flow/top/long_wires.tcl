source flow/common.tcl
read_checkpoint $::env(CHECK_DB)
read_constraints
estimate_parasitics -placement

# LONG WIRES
# The forward U-turn from u_tile3 to u_tile4 at the east end, and the return
# bus from u_tile7 through its two register stages to post.
set report $::env(LEVEL_DIR)/reports/long_wires.txt
report_checks -path_delay max -scenes ss -through [get_pins u_tile4/fwd_in*] \
  -format full_clock -fields {cap slew} -digits 1 > $report
report_checks -path_delay min -scenes ff -through [get_pins u_tile4/fwd_in*] \
  -format full_clock -fields {cap slew} -digits 1 >> $report
report_checks -path_delay max -scenes ss -through [get_pins u_tile7/ret_out*] \
  -format full_clock -fields {cap slew} -digits 1 >> $report
report_checks -path_delay max -scenes ss -from [get_cells ret_west_*] -to [get_cells ret_post_*] \
  -format full_clock -fields {cap slew} -digits 1 >> $report
report_checks -path_delay max -scenes ss -from [get_cells ret_post_*] \
  -format full_clock -fields {cap slew} -digits 1 >> $report
