# CLOCKS
create_clock -name clk -period 889 [get_ports clk]

# The AXI4-Lite clock is the clock_div gate output, which opens on at most
# every second core edge. The gate is found by its cell type so that the query
# survives flattening. While the tree is built the gate stays an ordinary
# gated branch of clk, because the tree builder balances a generated clock's
# branch on its own and delayed it by about 500 ps. A timing view keeps arcs
# only from clocks on ports, so there the AXI4-Lite ports are timed on clk.
set axil_timed [expr {!([info exists ::clock_tree_building] && $::clock_tree_building) &&
  !([info exists ::timing_model] && $::timing_model)}]
if {$axil_timed} {
  set axil_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *u_clock_div*"]
  create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axil_gate -filter "direction == output"]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode keeps every scan flop and clock gate out of test.
set_case_analysis 0 [get_ports scan_en]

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

# CORE CLOCK INTERFACES
set core_outside [at_mean_arrival clk]

set stream_inputs [get_ports -filter "direction == input" {s_vis_* s_scr_* m_sg_*}]
set stream_outputs [get_ports -filter "direction == output" {s_vis_* s_scr_* m_sg_*}]
set_input_delay {*}$core_outside -max 355 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 355 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

set core_inputs [get_ports {axil_phase scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 355 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# AXI4-LITE INTERFACE
set axil_outside [at_mean_arrival [expr {$axil_timed ? "axil_clk" : "clk"}]]

set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_outside -max 890 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 890 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# RESETS
# The resets carry the clock of their synchronizer, so that its first stage
# counts as constrained. The bounds below replace both checks.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axil_outside 0 [get_ports axil_rst_n]

# rst_n is asynchronous at the pin and only reaches the first stage of its own
# synchronizer. The bound keeps the wire from the pin to that stage short.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, because its edges come at any time and the second
# synchronizer stage absorbs an early sample.
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n is asynchronous at the pin and only reaches the first stage of
# its synchronizer on axil_clk, so it is bounded like rst_n.
set_max_delay 889 -ignore_clock_latency -from [get_ports axil_rst_n]
# No hold check on the asynchronous axil_rst_n, as for rst_n.
set_false_path -hold -from [get_ports axil_rst_n]
