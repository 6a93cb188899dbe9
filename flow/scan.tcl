# SCAN REPLACEMENT
# Every DFFHQNxN becomes the SDFHxN of the same drive and flavour. Both have
# only QN, and with SE low the scan flop stores D, so the function is kept.
proc replace_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr count
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      error "[$inst getName] ([$master getName]) has no scan replacement"
    }
  }
  puts "Replaced $count flops by scan flops"
}

# CHAIN STITCHING
# Chain c uses the ports scan_in[first + c] and scan_out[first + c]. Flops are
# split into chains by x and taken in each chain column by column,
# up one column and down the next, in strips of the given width. SDFH has only
# QN, so data inverts at every flop. A chain with an odd number of flops ends
# in an inverter and any other in a buffer, which keeps each chain
# non-inverting from scan_in to scan_out.
proc stitch_scan_chains {count first strip_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($strip_width * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set low [expr {$index * $total / $count}]
    set high [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $flops $low $high]

    set left [lindex $members 0 1]
    set columns [dict create]
    foreach member $members {
      dict lappend columns [expr {([lindex $member 1] - $left) / $strip}] $member
    }
    set ordered {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set sorted [lsort -integer -index 2 [dict get $columns $column]]
      if {!$upward} { set sorted [lreverse $sorted] }
      lappend ordered {*}$sorted
      set upward [expr {!$upward}]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $ordered {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $block [$inst findITerm QN]]
    }

    set tail [lindex $ordered end 0]
    lassign [$tail getLocation] x y
    set cell [expr {[llength $ordered] % 2 ? $::env(INVERTER_CELL) : $::env(BUFFER_CELL)}]
    drive_port $block "scan_out\[$chain\]" $previous $cell "scan_out_${chain}_driver" $x $y
    puts "Chain $chain: [llength $ordered] flops"
  }
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The port's old driver (a buffer from the tie-low cell that the RTL leaves
# there) goes, and so does the tie once it drives nothing.
proc drive_port {block port source cell name x y} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_unloaded $inst
    }
  }
  lassign $cell master_name input output
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm $input] connect $source
  [$inst findITerm $output] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      continue
    }
    $iterm disconnect
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
    }
  }
  odb::dbInst_destroy $inst
  foreach driver $drivers {
    remove_unloaded $driver
  }
}
