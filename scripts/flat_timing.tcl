proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER ss]
set reports [setting FLAT_REPORTS build/flat/${mode}_$corner]
set label "flat $mode $corner"
set failures {}
set figures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $::label: $message"
}

proc figure {key value} {
  dict set ::figures $key $value
}

proc ps {value} {
  return [format %.1f $value]
}

proc report_file {name} {
  return [file join $::reports $name]
}

# A figure of a few words from a report that the run wrote itself, so that a
# report that changes its layout stops the run instead of passing it.
proc report_count {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> count]} { error "no line '$pattern' in $file" }
  return $count
}

proc run {} {
  global mode corner reports

  # INPUTS
  set tile_netlist [setting FLAT_TILE_NETLIST build/idg_tile/6_final.v]
  set top_netlist [setting FLAT_TOP_NETLIST build/idg_top/6_final.v]
  set spef [setting FLAT_SPEF build/flat/idg_top_flat.spef]
  set sdc [setting FLAT_SDC constraints/idg_top.$mode.sdc]
  set tiles [setting FLAT_TILES {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}]
  if {$corner ni {ss ff}} { error "corner '$corner' is neither ss nor ff" }
  set cell_libs [setting LIBS_[string toupper $corner] {}]
  if {![llength $cell_libs]} { error "LIBS_[string toupper $corner] names no cell library" }
  set library_dir [file join [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7] lib NLDM]
  set macro_libs [setting FLAT_MACRO_LIBS [list $library_dir/fakeram_256x128.lib $library_dir/fakeram7_64x256.lib]]

  set inputs [concat $cell_libs $macro_libs [list $tile_netlist $top_netlist $sdc]]
  if {$spef ne "none"} { lappend inputs $spef }
  foreach file $inputs {
    if {![file readable $file]} { error "missing input $file" }
  }
  file mkdir $reports
  figure parasitics $spef

  # LIBRARIES
  # The kit's libraries carry timing groups on some outputs and differ in a
  # few arcs between corners. The SRAMs have a typical view only, which
  # serves both corners.
  suppress_msg 1111 1212
  foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
  }

  # NETLIST
  read_verilog $tile_netlist
  read_verilog $top_netlist
  if {![link_design idg_top]} { error "idg_top does not link" }

  foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {![llength $cell]} { error "no instance $tile" }
    if {[get_property $cell ref_name] ne "idg_tile" || ![get_property $cell is_hierarchical]} {
      error "$tile is not expanded to the idg_tile netlist"
    }
  }

  # Only physical cells may stay without a timing view.
  set empty {}
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell liberty_cell] eq ""} { dict incr empty [get_property $cell ref_name] }
  }
  dict for {name count} $empty {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} { error "$count instances of $name have no timing view" }
  }
  figure cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

  # PARASITICS
  # The tile instances come from one SPEF that holds each of them under its
  # own path, with every net that crosses a tile pin joined to its top net.
  if {$spef eq "none"} {
    puts "NOTE $::label: no parasitics, so every wire is timed as a lumped pin load"
  } else {
    # The reader only warns about a net or pin that the netlist lacks, which
    # means that the SPEF belongs to another netlist.
    sta::redirect_string_begin
    set code [catch {read_spef $spef} result]
    set messages [sta::redirect_string_end]
    set handle [open [report_file spef_messages.txt] w]
    puts -nonewline $handle $messages
    close $handle
    if {$code} { error $result }
    set warnings [regexp -all -line {^Warning} $messages]
    figure spef_warnings $warnings
    if {$warnings} {
      fail "the SPEF reader gave $warnings warnings (spef_messages.txt)"
    }

    report_parasitic_annotation -report_unannotated > [report_file annotation.txt]
    set unannotated [report_count [report_file annotation.txt] {^Found (\d+) unannotated drivers}]
    set partial [report_count [report_file annotation.txt] {^Found (\d+) partially unannotated drivers}]
    set handle [open [report_file annotation.txt]]
    set lines [split [read $handle] \n]
    close $handle
    set end [lsearch -regexp $lines {^Found \d+ partially}]
    set drivers {}
    foreach line [lrange $lines 1 $end-1] {
      if {[string trim $line] ne ""} { lappend drivers [string trim $line] }
    }
    if {[llength $drivers] != $unannotated} {
      error "annotation.txt lists [llength $drivers] unannotated drivers, not $unannotated"
    }

    # A driver without loads, such as an unused input bit, needs no wire.
    set loaded {}
    foreach name $drivers {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { error "unannotated driver $name is not in the netlist" }
      if {[has_load $pin]} { lappend loaded $name }
    }
    figure unannotated_loaded [llength $loaded]
    figure unannotated_unloaded [expr {$unannotated - [llength $loaded]}]
    figure partially_annotated $partial
    if {[llength $loaded]} {
      fail "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 4]"
    }
    if {$partial} {
      fail "$partial drivers reach loads that their parasitics do not hold (annotation.txt)"
    }
  }

  # CONSTRAINTS
  # The tree is built, so the mode's constraints take the propagated clock
  # and budget the ports from its mean arrival.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set clocks [get_clocks -quiet *]
  if {![llength [get_clocks -quiet clk]]} { error "$sdc defines no clock clk" }
  if {$mode eq "func" && ![llength [get_clocks -quiet axil_clk]]} { error "$sdc defines no clock axil_clk" }
  set names {}
  foreach clock $clocks { lappend names [get_name $clock] }
  figure clocks [lsort $names]

  # Every endpoint and register clock must be constrained in the flat view
  # too, because each tile's ports are now ordinary pins between registers.
  set clean [check_setup -verbose > [report_file check_setup.txt]]
  set size [file size [report_file check_setup.txt]]
  if {!$clean || $size} {
    fail "check_setup reports problems (check_setup.txt)"
  }

  # SETUP AND HOLD
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [report_file setup.txt]
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [report_file hold.txt]
  report_tns -digits 1 > [report_file tns.txt]
  report_tns -min -digits 1 >> [report_file tns.txt]

  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$worst > 1e6} {
      fail "no $check check was timed"
      continue
    }
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    figure ${check}_wns_ps [ps $worst]
    figure ${check}_tns_ps [ps $total]
    figure ${check}_violations $count
    if {$worst < 0} { fail "$check slack [ps $worst] ps at $count endpoints" }
  }

  # CLOCK ARRIVALS
  # Every register and SRAM clock pin in the design, the tiles' included.
  # Clock gates are not sinks of the tree and are left out. The arrival is
  # the late one of the edge that clocks the cell, counted from the source
  # edge, so every figure below carries the late derate.
  set arrivals {}
  set sram_pins {}
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set cell [get_property $instance liberty_cell]
    set name [get_full_name $pin]
    if {[llength [get_property $pin clocks]] == 0} { error "register clock pin $name has no clock" }
    set edge [active_edge $cell]
    set arrival [get_property $pin arrival_max_$edge]
    dict set arrivals $name $arrival
    if {[regexp {^fakeram} [get_name $cell]]} { lappend sram_pins $name }
  }
  if {![dict size $arrivals]} { error "no register clock pin found" }
  figure clock_pins [dict size $arrivals]
  figure sram_clock_pins [llength $sram_pins]

  set handle [open [report_file clock.txt] w]
  puts $handle "clock pins [dict size $arrivals], of which SRAM [llength $sram_pins]"

  # SKEW
  lassign [spread $arrivals] skew early_pin early late_pin late
  figure skew_ps [ps $skew]
  puts $handle "skew [ps $skew] ps, from [ps $early] ps at $early_pin to [ps $late] ps at $late_pin"
  set registers [dict filter $arrivals script {name value} { expr {$name ni $sram_pins} }]
  lassign [spread $registers] register_skew
  figure register_skew_ps [ps $register_skew]
  puts $handle "skew without the SRAM clock pins [ps $register_skew] ps"
  set skew_limit 100.0
  if {$skew > $skew_limit} { fail "clock skew [ps $skew] ps exceeds the specification's $skew_limit ps" }

  # TILE INSERTION DELAY
  # A tile's insertion runs from the first cells on its clk net inside the
  # tile to its latest register. The wire from the tile pin to those cells
  # counts to the top, where its delay cannot be split off.
  set insertion_limit 350.0
  set highest 0.0
  foreach tile $tiles {
    set roots [tile_clock_loads $tile]
    if {![llength $roots]} { error "$tile/clk reaches no cell inside the tile" }
    set root_arrival {}
    foreach root $roots { lappend root_arrival [get_property $root arrival_max_rise] }
    set root_arrival [tcl::mathfunc::min {*}$root_arrival]
    set inside [dict filter $arrivals key $tile/*]
    if {![dict size $inside]} { error "$tile has no register clock pin" }
    lassign [spread $inside] tile_skew - first - last
    set insertion [expr {$last - $root_arrival}]
    set highest [expr {max($highest, $insertion)}]
    figure insertion_${tile}_ps [ps $insertion]
    puts $handle [format "%-8s insertion %6s ps, first register %6s ps, pin arrival %6s ps, skew inside %5s ps, %d clock pins" \
      $tile [ps $insertion] [ps [expr {$first - $root_arrival}]] [ps $root_arrival] [ps $tile_skew] [dict size $inside]]
    if {$insertion > $insertion_limit} {
      fail "$tile insertion delay [ps $insertion] ps exceeds the specification's $insertion_limit ps"
    }
  }
  figure insertion_max_ps [ps $highest]
  close $handle

  report_clock_latency -digits 1 > [report_file clock_latency.txt]
  report_clock_skew -digits 1 > [report_file clock_skew_paths.txt]
  report_clock_skew -hold -digits 1 >> [report_file clock_skew_paths.txt]
}

# The edge that clocks a register cell, from its clock-to-output arc.
proc active_edge {cell} {
  if {[info exists ::active_edges($cell)]} { return $::active_edges($cell) }
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set ::active_edges($cell) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      return $::active_edges($cell)
    }
  }
  error "[get_name $cell] has no clock-to-output arc"
}

# Smallest and largest arrival with their pins: {spread early_pin early late_pin late}.
proc spread {arrivals} {
  set early_pin ""
  set late_pin ""
  dict for {name value} $arrivals {
    if {$early_pin eq "" || $value < $early} { set early $value; set early_pin $name }
    if {$late_pin eq "" || $value > $late} { set late $value; set late_pin $name }
  }
  return [list [expr {$late - $early}] $early_pin $early $late_pin $late]
}

proc has_load {pin} {
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set found 1 }
  }
  $pins finish
  return $found
}

# Leaf pins inside the tile on the net of its clk pin.
proc tile_clock_loads {tile} {
  set pin [sta::find_pin $tile/clk]
  if {$pin eq "NULL" || $pin eq ""} { error "no pin $tile/clk" }
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] && [string match $tile/* [get_full_name $other]]} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

# SUMMARY
if {[catch run message]} {
  fail "run stopped: $message"
}
file mkdir $reports
set handle [open [report_file summary.txt] w]
puts $handle "mode $mode"
puts $handle "corner $corner"
dict for {key value} $figures { puts $handle "$key $value" }
foreach message $failures { puts $handle "fail $message" }
puts $handle "verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $handle

if {[llength $failures]} {
  set count [llength $failures]
  puts "FAIL $label: $count [expr {$count == 1 ? "failure" : "failures"}], see $reports"
  exit 1
}
puts "PASS $label"
exit 0
