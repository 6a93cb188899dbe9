source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: every scan mux selects D and every clock gate follows its
# functional enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Abstract views are written without driving cells, because the timing model
# would count their delay into every arc.
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# CHAIN INPUTS
# The hold budget between two tiles is 40 ps of clock skew. The launch tile
# keeps its outputs steady for 30 ps after its mean clock arrival, so an input
# may change 10 ps before this tile's own.
set chain_inputs [get_ports {fwd_in_* ret_in_*}]
set_input_delay {*}$outside -max 450 $chain_inputs
set_input_delay {*}$outside -min -10 $chain_inputs

# CHAIN OUTPUTS
# Outputs leave a flop with at most a buffer behind it, so they take the larger
# share of the hop. 450 ps in and 650 ps out leave about 238 ps for the wire
# between two tiles, the U-turn included.
set chain_outputs [get_ports {fwd_out_* ret_out_*}]
set_output_delay {*}$outside -max 650 $chain_outputs
set_output_delay {*}$outside -min -30 $chain_outputs

# CONTROL AND STRAPS
set control_inputs [get_ports {rst tile_id* scan_en scan_in*}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# SCAN OUTPUTS
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
