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
foreach entry $detached {
  lassign $entry iterm root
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
