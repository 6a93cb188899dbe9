# CLOCKS
# No axil_clk here: with scan_en high the clock_div gate passes every core
# edge, and the AXI4-Lite registers are timed on clk through it.
create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT ELECTRICAL
# Timing views are written without driving cells, because the timing model
# would count their delay into every arc.
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN
set core_outside [at_mean_arrival clk]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 1000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# They are quiet during shift but keep their functional budgets, all on clk.
set stream_inputs [get_ports -filter "direction == input" {s_vis_* s_scr_* m_sg_* axil_phase}]
set stream_outputs [get_ports -filter "direction == output" {s_vis_* s_scr_* m_sg_*}]
set_input_delay {*}$core_outside -max 355 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 355 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$core_outside -max 890 $axil_inputs
set_input_delay {*}$core_outside -min 0 $axil_inputs
set_output_delay {*}$core_outside -max 890 $axil_outputs
set_output_delay {*}$core_outside -min 0 $axil_outputs

# RESETS
# The resets carry the core clock, so that the first stage of each
# synchronizer counts as constrained. The bounds below replace both checks.
set_input_delay {*}$core_outside 0 [get_ports {rst_n axil_rst_n}]

# rst_n is asynchronous at the pin and only reaches the first stage of its own
# synchronizer. The bound keeps the wire from the pin to that stage short.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, because its edges come at any time and the second
# synchronizer stage absorbs an early sample.
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n is asynchronous at the pin and only reaches the first stage of
# its synchronizer, so it is bounded like rst_n.
set_max_delay 889 -ignore_clock_latency -from [get_ports axil_rst_n]
# No hold check on the asynchronous axil_rst_n, as for rst_n.
set_false_path -hold -from [get_ports axil_rst_n]
