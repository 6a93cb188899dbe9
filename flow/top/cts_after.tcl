# Each detached pin gets a buffer of its own just above its macro, fed from the input of
# the nearest leaf buffer of the free branch (never one behind a clock gate),
# so that the macro is clocked with that leaf's registers.
proc free_leaf_buffers {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set upstream [[$inst findITerm A] getNet]
    while {$upstream ne "NULL" && [$upstream getName] ne $root} {
      set driver ""
      foreach term [$upstream getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set upstream NULL
        break
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
    }
    if {$upstream ne "NULL"} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set used {}
set spine_masters [env_list CTS_SPINE_MASTERS]
set spine_pins {}
foreach entry $detached {
  lassign $entry iterm root
  if {[[[$iterm getInst] getMaster] getName] in $spine_masters} {
    lappend spine_pins $iterm
    continue
  }
  set leaves [free_leaf_buffers $root]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    if {$leaf in $used} continue
    lassign [$leaf getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no free leaf of $root for [[$iterm getInst] getName]"
  }
  lappend used $best
  set name [string map {/ _ . _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [expr {[[[$iterm getInst] getBBox] yMax] + 4000}]
  $buffer setPlacementStatus PLACED
  puts "macro clock: [[$iterm getInst] getName] beside [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}


# LEAF NETS
# The tree builder forms sink clusters only on nets of more than about 200
# sinks, so on the smaller gated branches of post one leaf buffer drove
# registers up to 118 um apart (135 ps of clock slew at TT). The registers of
# every leaf net are grouped again within the cluster diameter. A leaf buffer
# moves to its largest group and each other group gets a buffer of the same
# size fed from the leaf's input. Registers on a net that also feeds the tree
# are moved to leaves of their own in the same way, and behind a clock gate
# the new leaves hang on the gate's output. Clock gates count as sinks here,
# because the tree builder's macro clusters put up to four of them on one
# leaf across 168 um.
proc tree_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
      return $term
    }
  }
  return ""
}

# The sink nearest to a group's centroid, whose spot is always placeable,
# unlike a centroid between two channels.
proc group_center {group} {
  set x 0
  set y 0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set best [lindex $group 0]
  foreach sink $group {
    if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) < abs([lindex $best 1] - $x) + abs([lindex $best 2] - $y)} {
      set best $sink
    }
  }
  return [lrange $best 1 2]
}

# Groups of at most 24 sinks inside a square of the given side, seeded from
# the west.
proc sink_groups {sinks side} {
  set left [lsort -integer -index 1 $sinks]
  set groups {}
  while {[llength $left]} {
    lassign [lindex $left 0] - seed_x seed_y
    set group {}
    set rest {}
    foreach sink $left {
      lassign $sink - x y
      if {$x - $seed_x <= $side && abs($y - $seed_y) <= $side / 2 && [llength $group] < 24} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set left $rest
  }
  return [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
}

proc new_clock_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set leaf_side [expr {[env_value CTS_LEAF_DIAMETER_UM 30] * 1000}]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
set split_count 0
set moved_leaves 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver [net_driver $net]
  if {$driver eq "" || ![tree_cell $driver]} continue
  set sinks {}
  set feeds 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr feeds
    } elseif {![[$inst getMaster] isBlock]} {
      lassign [$term getAvgXY] - x y
      lappend sinks [list $term $x $y]
    }
  }
  if {![llength $sinks]} continue
  set groups [sink_groups $sinks $leaf_side]
  set is_buffer [string match BUF* [[$driver getMaster] getName]]
  set movable [expr {!$feeds && $is_buffer}]
  if {$movable} {
    lassign [group_center [lindex $groups 0]] x y
    lassign [$driver getLocation] driver_x driver_y
    if {[llength $groups] == 1 && abs($driver_x - $x) + abs($driver_y - $y) <= $leaf_side / 2} continue
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved_leaves
    set groups [lrange $groups 1 end]
  }
  if {$is_buffer} {
    set feed [[clock_input $driver] getNet]
    set master [$driver getMaster]
  } else {
    set feed $net
    set master $leaf_master
  }
  foreach group $groups {
    lassign [group_center $group] x y
    set leaf [new_clock_buffer $master clkbuf_split_$split_count $x $y $feed]
    incr split_count
    foreach sink $group {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $leaf
    }
  }
}
puts "leaf nets: $moved_leaves leaf buffers moved to their registers, $split_count leaves added"

# TILE SPINE
# The tile clock pins face each other across the channel between the rows,
# in pairs at the same x. They leave the clock net before the tree is built
# and hang on a binary tree of their own along the middle of the channel,
# with equal wires from each buffer to its two halves, so that the tiles are
# clocked together.
set spine_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set spine_count 0

proc spine_node {pairs y} {
  global spine_master spine_count
  set x [expr {([lindex $pairs 0 0] + [lindex $pairs end 0]) / 2}]
  set name clkbuf_spine_$spine_count
  incr spine_count
  set buffer [odb::dbInst_create [ord::get_db_block] $spine_master $name]
  set net [odb::dbNet_create [ord::get_db_block] [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  if {[llength $pairs] == 1} {
    foreach iterm [lindex $pairs 0 1] {
      $iterm connect $net
    }
  } else {
    set half [expr {[llength $pairs] / 2}]
    foreach part [list [lrange $pairs 0 $half-1] [lrange $pairs $half end]] {
      [[spine_node $part $y] findITerm A] connect $net
    }
  }
  return $buffer
}

set spine_root ""
if {[llength $spine_pins]} {
  set columns [dict create]
  set spine_y 0
  foreach iterm $spine_pins {
    lassign [$iterm getAvgXY] - x y
    dict lappend columns [expr {round($x / 1000.0) * 1000}] $iterm
    set spine_y [expr {$spine_y + $y}]
  }
  set spine_y [expr {$spine_y / [llength $spine_pins]}]
  set pairs {}
  foreach x [lsort -integer [dict keys $columns]] {
    lappend pairs [list $x [dict get $columns $x]]
  }
  set spine_root [spine_node $pairs $spine_y]

  # The root wire runs along the channel from its west end, where only the
  # spine's own buffers may stand, so the spine takes a feed buffer every
  # 50 um from there to its root.
  set feed_west [expr {[[[$block findInst u_tile0] getBBox] xMin] + 1000}]
  lassign [$spine_root getLocation] root_x
  set feed_count [expr {int(ceil(($root_x - $feed_west) / 50000.0))}]
  set feed [$block findNet [env_value CTS_ROOT_NET clk]]
  for {set index 0} {$index < $feed_count} {incr index} {
    set x [expr {$feed_west + $index * ($root_x - $feed_west) / $feed_count}]
    set buffer [odb::dbInst_create $block $spine_master clkbuf_spine_feed_$index]
    set net [odb::dbNet_create $block clknet_spine_feed_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($spine_y)}]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  [$spine_root findITerm A] connect $feed
  source flow/top/channels.tcl
  set ties 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_spine_* [$inst getName]]} {
      fix_with_well_tie $inst
      incr ties
    }
  }
  puts "tile spine: $ties buffers fixed, each against a well tie of its own"
  block_channels
  puts "tile spine: [llength $spine_pins] pins in [llength $pairs] columns, $spine_count buffers, $feed_count feed buffers"
}

# ROOT WIRES
# The long wires from the clock pin are buffered and the new cells legalized
# here, because the balance below must see their final delay.
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# BALANCE
# Arrivals are read at the slow corner. The top's sinks are aimed at the
# arrival of the tiles' latest registers, which is the tile pin arrival plus
# the max clock tree path of the tile's view. Routed flat timing put that
# figure near the middle of a tile's own register spread. Every leaf net
# that arrives early takes delay buffers ahead of its driver, and the spine
# takes them at its root when the tiles are early. The leaves then meet the
# latest of both. Of three passes, the later two take the delay of one buffer
# from what the pass before changed and also remove buffers that overshot.
# The spine itself takes no delay buffers. On placement estimates the top's
# leaves came out about 90 ps later than routed, and the spine's buffers
# within about 25 ps, so the two delay buffers that the spine was given to
# meet the estimate put the tiles' registers up to 94.3 ps after the top's
# at SS in flat timing (top_route_11). The spine's estimate still sets the
# target when it is the latest.
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc tile_tree_path {} {
  foreach file [env_list MACRO_LIBS_SS] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"} $text -> value]} {
      return $value
    }
  }
  return ""
}

proc leaf_arrivals {} {
  global block
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![tree_cell $driver]} continue
    set times {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [tree_cell [$term getInst]]} continue
      if {[[[$term getInst] getMaster] getName] in $::spine_masters} continue
      lappend times [pin_arrival $term]
    }
    if {[llength $times]} {
      dict set leaves [$driver getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $leaves
}

# The tree cell above, passing over the delay buffers that belong to a cell.
proc tree_parent {inst} {
  set driver [net_driver [[clock_input $inst] getNet]]
  while {$driver ne "" && [string match clkbuf_delay_* [$driver getName]]} {
    set driver [net_driver [[clock_input $driver] getNet]]
  }
  if {$driver ne "" && [tree_cell $driver]} {
    return $driver
  }
  return ""
}

proc insert_delay {inst count} {
  global block delay_master delay_chains delay_count
  set input [clock_input $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name clkbuf_delay_$delay_count
    incr delay_count
    set net [new_clock_buffer $delay_master $name $x $y $net]
    dict lappend delay_chains [$inst getName] $name
  }
  $input disconnect
  $input connect $net
}

proc remove_delay {inst} {
  global block delay_chains
  set chain [dict get $delay_chains [$inst getName]]
  set last [$block findInst [lindex $chain end]]
  set input [clock_input $inst]
  set output [$input getNet]
  set feed [[$last findITerm A] getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  dict set delay_chains [$inst getName] [lrange $chain 0 end-1]
}

set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set delay_step [env_value CTS_DELAY_STEP_PS 27]
set balance_tolerance [env_value CTS_BALANCE_PS 8]
set delay_chains [dict create]
set delay_count 0
set tree_path [tile_tree_path]
set target ""
set history [dict create]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach pass {1 2 3} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals]
  set tile_arrivals {}
  foreach iterm $spine_pins {
    lappend tile_arrivals [pin_arrival $iterm]
  }
  if {$spine_root ne ""} {
    dict set leaves [$spine_root getName] [expr {[mean $tile_arrivals] + $tree_path}]
  }

  # The delay of one buffer is taken from the leaves that the last pass changed.
  if {$pass > 1} {
    set steps {}
    dict for {name count} $history {
      if {[dict exists $leaves $name] && [dict exists $previous $name]} {
        lappend steps [expr {([dict get $leaves $name] - [dict get $previous $name]) / $count}]
      }
    }
    if {[llength $steps] >= 5} {
      set delay_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
  }
  set history [dict create]
  set previous $leaves

  set times [dict values $leaves]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$times]
  }
  # Each leaf asks for a number of buffers, more or fewer. What every leaf of
  # a branch asks for is done once ahead of the branch, so that it counts in
  # the common clock path of that branch's registers.
  set threshold [expr {max($balance_tolerance, $delay_step / 2)}]
  set more [dict create]
  set fewer [dict create]
  dict for {name time} $leaves {
    set offset [expr {$target - $time}]
    set count 0
    if {abs($offset) > $threshold} {
      set count [expr {$offset > 0 ? max(1, round($offset / $delay_step)) : min(-1, round($offset / $delay_step))}]
    }
    set inst [$block findInst $name]
    while {$inst ne ""} {
      set key [$inst getName]
      foreach {table value} [list more [expr {max($count, 0)}] fewer [expr {max(-$count, 0)}]] {
        if {![dict exists [set $table] $key] || [dict get [set $table] $key] > $value} {
          dict set $table $key $value
        }
      }
      set inst [tree_parent $inst]
    }
  }
  set added 0
  set removed 0
  set applied [dict create]
  dict for {name count} $more {
    if {[string match clkbuf_spine_* $name]} continue
    set inst [$block findInst $name]
    set parent [tree_parent $inst]
    set remove [dict get $fewer $name]
    if {$parent ne ""} {
      set count [expr {$count - [dict get $more [$parent getName]]}]
      set remove [expr {$remove - [dict get $fewer [$parent getName]]}]
    }
    if {$count > 0} {
      insert_delay $inst $count
      incr added $count
      dict set applied $name $count
    }
    if {$remove > 0 && [dict exists $delay_chains $name]} {
      set remove [expr {min($remove, [llength [dict get $delay_chains $name]])}]
      for {set stage 0} {$stage < $remove} {incr stage} {
        remove_delay $inst
      }
      incr removed $remove
      dict incr applied $name [expr {-$remove}]
    }
  }

  # Buffers that each leaf gained or lost, for the next pass's step.
  dict for {name time} $leaves {
    set change 0
    set inst [$block findInst $name]
    while {$inst ne ""} {
      if {[dict exists $applied [$inst getName]]} {
        incr change [dict get $applied [$inst getName]]
      }
      set inst [tree_parent $inst]
    }
    if {$change} {
      dict set history $name $change
    }
  }
  detailed_placement
  puts [format "balance pass %d: %d leaves from %.1f to %.1f ps, target %.1f ps, step %.1f ps, %d buffers added, %d removed" \
    $pass [dict size $leaves] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target $delay_step $added $removed]
  if {[llength $tile_arrivals]} {
    puts [format "balance pass %d: tile pins from %.1f to %.1f ps" $pass [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals]]
  }
}
estimate_parasitics -placement
set leaves [leaf_arrivals]
puts [format "balance: leaves from %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $leaves]] [tcl::mathfunc::max {*}[dict values $leaves]]]

# PORT REGISTERS
# The tree builder balances the top's registers against the tiles' inner
# registers, not against each other, and left some registers at the stream
# and register ports 60 to 90 ps after the mean of those registers at FF. Each
# one on the free branch that deviates by more than the limit moves to a
# nearby leaf whose registers arrive within it, and each SRAM's buffer to the
# input of such a leaf. Registers behind a clock gate stay where they are.
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

proc sink_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

estimate_parasitics -placement
set port_balance_limit [env_value PORT_BALANCE_PS 20]
set port_balance_reach [expr {[env_value PORT_BALANCE_REACH_UM 120] * 1000}]
set stream_inputs [get_ports -filter "direction == input" {s_vis_* s_scr_* m_sg_* s_axil_* axil_phase}]
set stream_outputs [get_ports -filter "direction == output" {s_vis_* s_scr_* m_sg_* s_axil_*}]
set port_insts [dict create]
foreach pin [concat [get_fanout -from $stream_inputs -endpoints_only -flat] \
    [get_fanin -to $stream_outputs -startpoints_only -flat]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[clock_pin $inst] ne ""} {
    dict set port_insts [$inst getName] $inst
  }
}
set arrivals {}
dict for {name inst} $port_insts {
  lappend arrivals [sink_arrival [clock_pin $inst]]
}
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "port registers: [llength $arrivals], mean clock arrival [format %.1f $port_mean] ps"

# Leaves of the free branch with the mean arrival of their registers.
set leaf_arrival [dict create]
foreach leaf [free_leaf_buffers [env_value CTS_ROOT_NET clk]] {
  set times {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [sink_arrival $iterm]
    }
  }
  if {[llength $times]} {
    dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# A late register with no leaf in reach, and every SRAM, gets one to three
# buffers of its own, fed from the point up its branch whose arrival plus
# those buffers comes nearest the mean. Registers within the same 30 um
# square that choose the same tap share them.
set tap_buffers [dict create]
proc late_register_tap {iterm leaf} {
  global tap_buffers port_mean block macro_buffer
  set buffer_delay [env_value PORT_TAP_BUFFER_PS 35]
  set best ""
  set best_offset inf
  set inst $leaf
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set time [sink_arrival $input]
    foreach count {1 2 3} {
      set offset [expr {$time + $count * $buffer_delay - $port_mean}]
      if {abs($offset) < abs($best_offset)} {
        set best [$input getNet]
        set best_count $count
        set best_offset $offset
      }
    }
    set upstream ""
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set upstream [$term getInst]
      }
    }
    set inst $upstream
  }
  if {$best eq ""} return
  lassign [$iterm getAvgXY] found x y
  # The buffers of a macro go just above it, out of the pin channel that its
  # signal pins need.
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set y [expr {[[[$iterm getInst] getBBox] yMax] + 4000}]
  }
  set key [$best getName]/$best_count/[expr {$x / 30000}]/[expr {$y / 30000}]
  if {![dict exists $tap_buffers $key]} {
    set index [dict size $tap_buffers]
    set net $best
    for {set stage 0} {$stage < $best_count} {incr stage} {
      set buffer [odb::dbInst_create $block $macro_buffer clkbuf_port_${index}_$stage]
      set output [odb::dbNet_create $block clknet_port_${index}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    dict set tap_buffers $key $net
  }
  $iterm disconnect
  $iterm connect [dict get $tap_buffers $key]
  puts "port register: [[$iterm getInst] getName] tapped at [$best getName] through $best_count buffers, about [format %+.1f $best_offset] ps"
}

# A leaf takes a few extra registers at most, so that its own arrival holds.
set added [dict create]
set moved 0
dict for {name inst} $port_insts {
  set iterm [clock_pin $inst]
  set net [$iterm getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} continue
  set macro_clock [string match clkbuf_macro_* [$driver getName]]
  if {!$macro_clock && ![dict exists $leaf_arrival $driver]} continue
  set offset [expr {[sink_arrival $iterm] - $port_mean}]
  if {abs($offset) <= $port_balance_limit} continue

  if {$macro_clock} {
    late_register_tap $iterm $driver
    if {[llength [[[$driver findITerm Y] getNet] getITerms]] == 1} {
      set orphan [[$driver findITerm Y] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $orphan
    }
    continue
  }

  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_offset $offset
  dict for {leaf time} $leaf_arrival {
    lassign [$leaf getLocation] lx ly
    if {abs($lx - $x) + abs($ly - $y) > $port_balance_reach} continue
    if {[dict exists $added $leaf] && [dict get $added $leaf] >= 4} continue
    if {abs($time - $port_mean) <= $port_balance_limit && abs($time - $port_mean) < abs($best_offset)} {
      set best $leaf
      set best_offset [expr {$time - $port_mean}]
    }
  }
  if {$best eq "" && $offset > 0} {
    late_register_tap $iterm $driver
    continue
  }
  if {$best eq ""} continue
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
  dict incr added $best
  incr moved
  puts "port register: $name from [format %+.1f $offset] to about [format %+.1f $best_offset] ps on [$best getName]"
}
puts "port registers moved: $moved"

# The blockages are laid again around every cell fixed in a channel, which
# are the spine's buffers and well ties alone.
block_channels
