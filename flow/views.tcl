source flow/common.tcl

# One corner only, so that the timing model carries that corner's own
# clock-to-output and setup figures.
set corner $::env(VIEW_CORNER)
read_db $::env(LEVEL_DIR)/$::env(VIEW_SOURCE)
suppress_message STA 1212
foreach lib [concat $::env(LIBS_[string toupper $corner]) [env_list MACRO_LIBS_[string toupper $corner]]] {
  read_liberty $lib
}

# The scan enable stays free, so that the model has the scan arcs that the
# shift mode at the top needs.
set ::timing_model 1
read_sdc $::env(VIEW_SDC)
foreach port [env_list FREE_PORTS] {
  unset_case_analysis [get_ports $port]
}
read_wire_models
if {[env_value VIEW_SPEF ""] ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# A view taken after the clock tree times the tree as built, so that its arcs
# and its clock-tree path agree. Taken before the tree with an ideal clock,
# the model kept the unbuffered clock net as a 711 ps tree path that its arcs
# did not contain, and the top saw every tile output 700 ps early.
if {[env_value VIEW_CLOCK ideal] eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# TIMING MODEL
set name $::env(LEVEL)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(LEVEL_DIR)/${name}_$corner.lib

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/$name.lef
}
