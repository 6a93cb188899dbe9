source flow/common.tcl

set level [env_value LEVEL ""]
set corner [env_value VIEW_CORNER ""]
set prefix "FAIL views: $level $corner"

# INPUTS
foreach name {LEVEL VIEW_CORNER CHECK_DB VIEW_LIB VIEW_SDC VIEW_SPEF VIEW_PORTS VIEW_TOLERANCE VIEW_WORK VIEW_REPORT} {
  if {[env_value $name ""] eq ""} {
    puts "$prefix: $name is not set"
    exit 1
  }
}
set libs [concat [env_list LIBS_[string toupper $corner]] [env_list MACRO_LIBS_[string toupper $corner]]]
if {[llength $libs] == 0} {
  puts "$prefix: no Liberty files for corner $corner"
  exit 1
}
foreach file [concat $::env(CHECK_DB) $::env(VIEW_LIB) $::env(VIEW_SDC) $::env(VIEW_SPEF) $libs] {
  if {![file readable $file]} {
    puts "$prefix: cannot read $file"
    exit 1
  }
}
set tolerance $::env(VIEW_TOLERANCE)
set work $::env(VIEW_WORK)
file mkdir $work

# LAYOUT
# The routed level at one corner under the conditions in which its views
# were written: the mode's SDC read for a timing model, the scan enable
# free, the extracted parasitics and the built clock tree.
read_db $::env(CHECK_DB)
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
set ::timing_model 1
read_sdc $::env(VIEW_SDC)
foreach port [env_list FREE_PORTS] {
  unset_case_analysis [get_ports $port]
}
read_wire_models
read_spef $::env(VIEW_SPEF)
if {[env_value VIEW_CLOCK ideal] eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# PORTS
set outputs {}
set inputs {}
foreach port [get_ports $::env(VIEW_PORTS)] {
  set direction [get_property $port direction]
  if {$direction eq "output"} { lappend outputs [get_full_name $port] }
  if {$direction eq "input"} { lappend inputs [get_full_name $port] }
}
set outputs [lsort -dictionary $outputs]
set inputs [lsort -dictionary $inputs]
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
  puts "$prefix: no output or no input among $::env(VIEW_PORTS)"
  exit 1
}

proc picoseconds {value} {
  return [format %.3f [expr {$value * 1e12}]]
}

# Clock to output as the model defines it: the late arrival at the port from
# the clock edge at the clock port. Every launching edge is a rising edge at
# time 0, axil_clk included, whose first edge is the first edge of clk.
proc clock_to_output {port edge {path_delay max}} {
  set delay ""
  foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_delay] {
    if {[$end is_unconstrained]} continue
    set delay [picoseconds [$end data_arrival_time]]
  }
  return $delay
}

# Setup and hold as the model defines them, for the worst endpoint that the
# input reaches: the data delay from the pin, less (setup) or plus (hold) the
# capture clock's latency, plus the check's own margin.
proc check_margin {port edge check} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set margin ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay] {
    if {![$end is_check]} continue
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    if {$check eq "setup"} {
      set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
    } else {
      set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
    }
    if {$margin eq "" || $value > $margin} { set margin $value }
  }
  return [expr {$margin eq "" ? "" : [picoseconds $margin]}]
}

proc layout_figures {} {
  set figures [dict create]
  foreach port $::outputs {
    foreach edge {rise fall} {
      dict set figures [list clock_to_output $port $edge] [clock_to_output $port $edge]
    }
  }
  foreach port $::inputs {
    foreach edge {rise fall} {
      foreach check {setup hold} {
        dict set figures [list $check $port $edge] [check_margin $port $edge $check]
      }
    }
  }
  return $figures
}

# write_timing_model leaves the SDC's derates out of every arc, so the model
# is compared with the layout timed without them. The figures with the
# derates are kept beside, because the level above applies its own derates
# to the model's delays but not to its setup and hold values.
set with_ocv [layout_figures]
unset_timing_derate
set layout [layout_figures]

# The model has one clock-to-output arc, the late one, which the level above
# also takes for hold. The layout's early arrival shows what that hides.
set early [dict create]
foreach port $outputs {
  foreach edge {rise fall} {
    dict set early [list clock_to_output $port $edge] [clock_to_output $port $edge min]
  }
}

# MODEL
# The model is read by OpenSTA in a session of its own, with the layout's
# clocks and output loads.
set handle [open $work/ports.txt w]
foreach port $outputs { puts $handle [list output $port] }
foreach port $inputs { puts $handle [list input $port] }
close $handle

set handle [open $work/model.sdc w]
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port eq ""} continue
    puts $handle "create_clock -name [get_name $clock] -period [get_property $clock period] \[get_ports [get_full_name $port]\]"
    lappend port_clocks [get_name $clock]
  }
}
if {[llength $port_clocks] != 1} {
  puts "$prefix: [llength $port_clocks] clocks on ports, the model has arcs from one"
  exit 1
}
puts $handle "set_propagated_clock \[all_clocks\]"
foreach port $outputs {
  set load [sta::port_ext_pin_cap [get_ports $port] max]
  puts $handle "set_load [format %.4f [expr {$load * 1e15}]] \[get_ports {$port}\]"
  puts $handle "set_output_delay 0 -clock $port_clocks \[get_ports {$port}\]"
}
foreach port $inputs {
  puts $handle "set_input_delay 0 -clock $port_clocks \[get_ports {$port}\]"
}
close $handle

set status [catch {
  exec env VIEW_LIB=$::env(VIEW_LIB) VIEW_CELL=$level VIEW_WORK=$work \
    [env_value STA sta] -no_init -no_splash -exit scripts/check_views_model.tcl > $work/model.log 2>@1
} message]
if {$status || ![file exists $work/model.txt]} {
  puts "$prefix: the model session failed ($message), see $work/model.log"
  exit 1
}
set model [dict create]
set handle [open $work/model.txt]
while {[gets $handle line] >= 0} {
  dict set model [lrange $line 0 2] [lindex $line 3]
}
close $handle

# COMPARISON
set report [open $::env(VIEW_REPORT) w]
puts $report "# Generated by scripts/check_views.tcl: [file tail $::env(VIEW_LIB)] against [file tail $::env(CHECK_DB)] with [file tail $::env(VIEW_SPEF)] at $corner, tolerance $tolerance ps"
puts $report [join {figure port edge model_ps layout_ps difference_ps layout_with_ocv_ps layout_early_ps verdict} \t]
set compared 0
set missing 0
set failures {}
set worst [list 0 ""]
set gaps [dict create setup 0 hold 0 clock_to_output 0]
dict for {key layout_value} $layout {
  lassign $key figure port edge
  set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
  set ocv_value [dict get $with_ocv $key]
  set early_value [expr {[dict exists $early $key] ? [dict get $early $key] : ""}]
  set difference ""
  if {$model_value eq "" && $layout_value eq ""} {
    set verdict "no arc in either"
  } elseif {$model_value eq "" || $model_value eq "missing" || $layout_value eq ""} {
    set verdict FAIL
    incr missing
    lappend failures "$figure $port $edge: model [expr {$model_value eq "" ? "none" : $model_value}], layout [expr {$layout_value eq "" ? "none" : $layout_value}]"
  } else {
    set difference [format %.3f [expr {$model_value - $layout_value}]]
    incr compared
    if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference "$figure $port $edge"] }
    set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} {
      lappend failures "$figure $port $edge: model $model_value ps, layout $layout_value ps, $difference ps apart"
    }
    # What the level above cannot see: the OCV on setup and hold, which
    # its derates do not reach, and the early clock to output.
    if {$figure eq "clock_to_output"} {
      set gap [expr {$early_value eq "" ? 0.0 : $model_value - $early_value}]
    } else {
      set gap [expr {$ocv_value - $layout_value}]
    }
    if {$gap > [dict get $gaps $figure]} { dict set gaps $figure [format %.3f $gap] }
  }
  puts $report [join [list $figure $port $edge $model_value $layout_value $difference $ocv_value $early_value $verdict] \t]
}
close $report

puts "views $level $corner: [llength $outputs] outputs and [llength $inputs] inputs, $compared figures compared, worst difference [lindex $worst 0] ps ([lindex $worst 1])"
puts "NOTE views: $level $corner: the model leaves out up to [dict get $gaps setup] ps of OCV on setup and [dict get $gaps hold] ps on hold, and its clock to output is up to [dict get $gaps clock_to_output] ps later than the layout's early arrival"
if {$compared == 0} {
  puts "$prefix: nothing to compare"
  exit 1
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "$prefix $failure"
  }
  puts "$prefix: [expr {[llength $failures] - $missing}] figures beyond $tolerance ps and $missing with an arc on one side only, of [dict size $layout]"
  exit 1
}
puts "PASS views: $level $corner: $compared figures within $tolerance ps, written to $::env(VIEW_REPORT)"
