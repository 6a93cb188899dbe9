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
set midpoints {}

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
    dict set ::midpoints $name [expr {([get_property $pin arrival_min_$edge] + $arrival) / 2}]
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

  # CHAIN HOPS
  # The forward chain enters the first tile from the feeder, and both chains
  # then run through the tiles in the given order. The hop from the last tile
  # of row 1 into the first of row 2 is the U-turn. The return chain leaves
  # the last tile into the return bus.
  set half [expr {[llength $tiles] / 2}]
  set hops [list [list feeder top fwd_out_ [lindex $tiles 0] fwd_in_]]
  foreach chain {fwd ret} {
    for {set index 1} {$index < [llength $tiles]} {incr index} {
      set class [expr {$index == $half ? "${chain}_uturn" : "${chain}_row"}]
      lappend hops [list $class [lindex $tiles $index-1] ${chain}_out_ [lindex $tiles $index] ${chain}_in_]
    }
  }
  lappend hops [list exit [lindex $tiles end] ret_out_ top {}]

  foreach tile $tiles {
    set inside [dict values [dict filter $::midpoints key $tile/*]]
    set ::tile_mean($tile) [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
  }

  file delete [report_file hop_paths.txt]
  set rows {}
  foreach hop $hops {
    lappend rows [time_hop {*}$hop $tiles]
  }

  # RETURN BUS
  # Register stages between the last tile and post, named by the prefix of
  # their flops. Scan shift paths out of a stage are no part of the bus.
  set stages [setting FLAT_RETURN_STAGES {ret_west ret_post}]
  foreach stage $stages next [concat [lrange $stages 1 end] post] {
    lappend rows [time_stage $stage $next]
  }

  set hop_file [setting FLAT_HOPS [report_file hops.txt]]
  set handle [open $hop_file w]
  puts $handle "# chain hops, $mode $corner, ps: worst hold and setup slack over the bits of each hop"
  puts $handle "# launch and capture are the clock arrivals of the worst hold path, early and late"
  puts $handle "# skew is capture minus launch clock arrival, midway between early and late, over the worst few hold paths to each endpoint"
  puts $handle "# tile_skew is the capture tile's mean register clock arrival minus the launch tile's"
  puts $handle "# bits counts the timed bits of a tile hop out of all, and the endpoints of a bus stage"
  set columns {hop class bits hold hold_bit launch capture skew_min skew_max tile_skew setup setup_bit}
  set format "%-18s %-9s %7s %7s %-28s %7s %7s %8s %8s %9s %7s %s"
  puts $handle [format $format {*}$columns]
  foreach row $rows {
    puts $handle [format $format {*}[lmap column $columns { dict get $row $column }]]
  }
  close $handle

  # Worst slack of each class of hop, and the largest skew from a launch
  # tile to its capture tile.
  foreach row $rows {
    foreach check {hold setup} {
      set key hop_${check}_[dict get $row class]_ps
      set value [dict get $row $check]
      if {$value ne "-" && (![dict exists $::figures $key] || $value < [dict get $::figures $key])} {
        figure $key $value
      }
    }
    set skew [dict get $row tile_skew]
    if {$skew ne "-" && (![dict exists $::figures tile_skew_max_ps] || $skew > [dict get $::figures tile_skew_max_ps])} {
      figure tile_skew_max_ps $skew
    }
  }
}

# TIMING OF ONE HOP
# A bit of a hop is a chain input pin of the capture tile, or a return
# output of the last tile. Its driver is traced back through the top's
# buffers and must lie in the launch tile, on the net of the partner pin, or
# outside the tiles for the feeder. Its paths are those through its leaf
# loads on the capture side. A bit counts as timed only where a path is
# found, because a pin's own slack also shows paths that an exception has
# made false.
proc time_hop {class launch out_prefix capture in_prefix tiles} {
  set name [expr {$launch eq "top" ? "feeder" : $launch}]>[expr {$capture eq "top" ? "bus" : $capture}]
  set side [expr {$capture eq "top" ? $launch : $capture}]
  set prefix [expr {$capture eq "top" ? $out_prefix : $in_prefix}]
  set bits [get_pins -quiet $side/${prefix}*]
  if {![llength $bits]} { error "no pins $side/${prefix}*" }

  set wired {}
  set miswired {}
  foreach bit $bits {
    set port [string range [get_full_name $bit] [string length $side/] end]
    if {$capture eq "top"} {
      set leaves [leaf_loads $bit $tiles {}]
      set good 1
    } else {
      set leaves [leaf_loads $bit $tiles $capture]
      lassign [chain_source $bit $tiles] driver hierarchical
      if {$launch eq "top"} {
        set good [expr {$driver ne "" && [tile_of $driver $tiles] eq ""}]
      } else {
        set partner $launch/$out_prefix[string range $port [string length $in_prefix] end]
        set good [expr {$driver ne "" && [tile_of $driver $tiles] eq $launch && $partner in $hierarchical}]
      }
    }
    if {$good && [llength $leaves]} {
      dict set wired $port $leaves
    } else {
      lappend miswired $port
    }
  }
  if {[llength $miswired]} {
    set source [expr {$launch eq "top" ? "the top" : $launch}]
    fail "hop $name: [llength $miswired] bits do not come from $source ([join [lrange $miswired 0 3] {, }])"
  }

  # A few paths to each endpoint, because the return insertion select
  # reaches every capture flop of the return chain.
  set loads {}
  set names {}
  dict for {port leaves} $wired {
    lappend loads {*}$leaves
    foreach leaf $leaves { dict set names [get_full_name $leaf] $port }
  }
  set hold {}
  set setup {}
  if {[llength $loads]} {
    set count [expr {4 * [llength $loads]}]
    set hold [hop_paths min [list -through $loads] $count 4 $names]
    set setup [hop_paths max [list -through $loads] $count 1 $names]
  }
  set timed [lsort -unique [lmap path $hold { lindex $path 4 }]]
  set untimed {}
  dict for {port leaves} $wired {
    if {$port ni $timed && ![llength [find_timing_paths -path_delay min -through $leaves]]} {
      lappend untimed $port
    }
  }
  set found [expr {[dict size $wired] - [llength $untimed]}]
  if {[llength $untimed]} {
    fail "hop $name: [llength $untimed] bits have no timed path ([join [lrange $untimed 0 3] {, }])"
  }
  if {!$found} {
    fail "hop $name: no path found"
    return [hop_row $name $class 0/[llength $bits] {} {}]
  }

  foreach path $hold {
    lassign $path launch_pin capture_pin
    if {$launch_pin eq "" || [tile_of $launch_pin $tiles] ne [string map {top {}} $launch]
        || [tile_of $capture_pin $tiles] ne [string map {top {}} $capture]} {
      error "hop $name has a path from [get_full_name [lindex $path 5]] to [get_full_name $capture_pin]"
    }
  }
  set row [hop_row $name $class $found/[llength $bits] $hold $setup]
  if {$launch ne "top" && $capture ne "top"} {
    dict set row tile_skew [ps [expr {$::tile_mean($capture) - $::tile_mean($launch)}]]
  }
  return $row
}

# A return bus stage, from the flops of one stage to those of the next, or
# to every endpoint in post for the last stage.
proc time_stage {stage next} {
  set name $stage>$next
  set registers [get_cells -quiet ${stage}_*]
  if {![llength $registers]} {
    fail "hop $name: no flops ${stage}_*"
    return [hop_row $name bus 0 {} {}]
  }
  set targets {}
  if {$next ne "post"} {
    set targets [list -to [get_pins -quiet ${next}_*/D]]
    if {![llength [lindex $targets 1]]} {
      fail "hop $name: no flops ${next}_*"
      return [hop_row $name bus 0 {} {}]
    }
  }
  set count [expr {8 * [llength $registers]}]
  set hold [hop_paths min [list -from $registers {*}$targets] $count 1 {}]
  set setup [hop_paths max [list -from $registers {*}$targets] $count 1 {}]
  if {![llength $hold]} {
    fail "hop $name: no path found"
  }
  return [hop_row $name bus [llength $hold] $hold $setup]
}

# A row of the hop table from its hold and setup paths, each worst first.
# The worst path of each check goes to hop_paths.txt in full.
proc hop_row {name class bits hold setup} {
  foreach {check side paths} [list hold min $hold setup max $setup] {
    if {![llength $paths]} continue
    set handle [open [report_file hop_paths.txt] a]
    puts $handle "HOP $name, $check"
    close $handle
    report_checks -path_delay $side -through [lindex $paths 0 5] -to [lindex $paths 0 6] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> [report_file hop_paths.txt]
  }
  set row [dict create hop $name class $class bits $bits hold - hold_bit - launch - capture - \
    skew_min - skew_max - tile_skew - setup - setup_bit -]
  if {[llength $hold]} {
    lassign [lindex $hold 0] launch_pin capture_pin slack capture_arrival bit
    set edge [active_edge [get_property [$launch_pin instance] liberty_cell]]
    dict set row hold [ps $slack]
    dict set row hold_bit $bit
    dict set row launch [ps [get_property $launch_pin arrival_min_$edge]]
    dict set row capture [ps $capture_arrival]
    set skews {}
    foreach path $hold {
      lappend skews {*}[clock_skew {*}[lrange $path 0 1]]
    }
    if {[llength $skews]} {
      dict set row skew_min [ps [tcl::mathfunc::min {*}$skews]]
      dict set row skew_max [ps [tcl::mathfunc::max {*}$skews]]
    }
  }
  if {[llength $setup]} {
    dict set row setup [ps [lindex $setup 0 2]]
    dict set row setup_bit [lindex $setup 0 4]
  }
  return $row
}

# Paths selected by the options, the worst few to each endpoint and worst
# first, as {launch_clock_pin capture_clock_pin slack capture_arrival bit
# start_pin end_pin}. The bit is the name that one of the path's pins has in
# names, or else the launch flop. Scan shift endpoints are left out. The path
# ends are read out before any other query, because a pin query starts a new
# search that frees them.
proc hop_paths {side options count per_endpoint names} {
  set found {}
  foreach end [find_timing_paths -path_delay $side {*}$options -endpoint_path_count $per_endpoint \
      -unique_paths_to_endpoint -group_path_count $count -sort_by_slack] {
    if {[[$end pin] port_name] eq "SI"} continue
    set path [$end path]
    set bit ""
    foreach pin [$path pins] {
      if {[dict exists $names [get_full_name $pin]]} {
        set bit [dict get $names [get_full_name $pin]]
        break
      }
    }
    set target [$end target_clk_path]
    if {$target eq "NULL"} { error "[get_full_name [$end pin]] has no capture clock" }
    lappend found [list [$target pin] [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$target arrival]] \
      $bit [[$path start_path] pin] [$end pin]]
  }
  set paths {}
  foreach path $found {
    lassign $path capture_pin slack arrival bit start end
    if {$bit eq ""} { set bit [get_name [$start instance]] }
    lappend paths [list [register_clock_pin $start] $capture_pin $slack $arrival $bit $start $end]
  }
  return $paths
}

# Capture minus launch clock arrival, each midway between early and late,
# or nothing for a clock gate, which is no register.
proc clock_skew {launch_pin capture_pin} {
  if {$launch_pin eq "" || $capture_pin eq ""} return
  set launch [get_full_name $launch_pin]
  set capture [get_full_name $capture_pin]
  if {![dict exists $::midpoints $launch] || ![dict exists $::midpoints $capture]} return
  return [expr {[dict get $::midpoints $capture] - [dict get $::midpoints $launch]}]
}

# The tile that holds a pin, or "" for the top.
proc tile_of {pin tiles} {
  set name [get_full_name $pin]
  foreach tile $tiles {
    if {[string match $tile/* $name]} { return $tile }
  }
  return ""
}

# Leaf loads on the net of a pin, inside the given tile or outside every tile.
proc leaf_loads {pin tiles tile} {
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] && [tile_of $other $tiles] eq $tile} { lappend loads $other }
  }
  $pins finish
  return $loads
}

# The leaf driver of a chain pin, walking back through the top's buffers,
# and the hierarchical pins on the net that it drives.
proc chain_source {pin tiles} {
  for {set step 0} {$step < 16} {incr step} {
    set driver ""
    set hierarchical {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_leaf]} {
        lappend hierarchical [get_full_name $other]
      } elseif {[$other is_driver]} {
        set driver $other
      }
    }
    $pins finish
    if {$driver eq "" || [tile_of $driver $tiles] ne ""} { return [list $driver $hierarchical] }
    set cell [get_property [$driver instance] liberty_cell]
    if {$cell eq "" || ![get_property $cell is_buffer]} { return [list $driver $hierarchical] }
    foreach other [instance_pins [$driver instance]] {
      if {[$other is_load]} { set pin $other }
    }
  }
  error "[get_full_name $pin] is driven through more than 16 buffers"
}

# The clock pin of the register that holds a path's start or end pin.
proc register_clock_pin {pin} {
  foreach other [instance_pins [$pin instance]] {
    if {[get_property $other is_register_clock]} { return $other }
  }
  return ""
}

proc instance_pins {instance} {
  set found {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} { lappend found [$pins next] }
  $pins finish
  return $found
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
