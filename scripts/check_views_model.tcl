read_liberty $::env(VIEW_LIB)
set cell $::env(VIEW_CELL)
if {[llength [get_lib_cells -quiet */$cell]] != 1} {
  puts "FAIL views: $::env(VIEW_LIB) has no cell $cell"
  exit 1
}

# WRAPPER
# The model stands as the only instance of a netlist with the same ports,
# which is how the level above sees it.
set ports {}
foreach port [get_lib_pins */$cell/*] {
  if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend ports [list [get_name $port] [get_property $port direction] $range]
}

set wrapper $::env(VIEW_WORK)/${cell}_view.v
set handle [open $wrapper w]
puts $handle "module ${cell}_view ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $handle "  $direction ${range}$name;"
}
puts $handle "  $cell view ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design ${cell}_view
source $::env(VIEW_WORK)/model.sdc

# FIGURES
# Clock to output is the arrival at the port with the layout's load on it,
# setup and hold are the check margins at the model's own input pin.
proc picoseconds {value} {
  return [format %.3f [expr {$value * 1e12}]]
}

set handle [open $::env(VIEW_WORK)/model.txt w]
set list [open $::env(VIEW_WORK)/ports.txt]
while {[gets $list line] >= 0} {
  lassign $line kind name
  foreach edge {rise fall} {
    if {$kind eq "output"} {
      set ends [find_timing_paths -${edge}_to [get_ports $name] -path_delay max]
      set delay ""
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        set delay [picoseconds [$end data_arrival_time]]
      }
      puts $handle [list clock_to_output $name $edge $delay]
      continue
    }
    foreach {check path_delay} {setup max hold min} {
      set margin ""
      foreach end [find_timing_paths -${edge}_to [get_pins view/$name] -path_delay $path_delay] {
        if {![$end is_check]} continue
        set value [picoseconds [$end margin]]
        if {$margin eq "" || $value > $margin} { set margin $value }
      }
      puts $handle [list $check $name $edge $margin]
    }
  }
}
close $list
close $handle
