read_db $::env(SCAN_DB)

set block [ord::get_db_block]
set out $::env(SCAN_OUT)
file mkdir $out
set faults {}

# NETLIST
write_verilog $out/$::env(LEVEL).v

# MACRO MODELS
# Macros that are not simulated from a netlist of their own get an empty
# module with their pins. No SRAM pin is on a chain, so their outputs float
# and must reach no chain in shift.
set modeled {}
if {[info exists ::env(SCAN_NETLIST_MACROS)]} { set modeled $::env(SCAN_NETLIST_MACROS) }
set handle [open $out/macros.v w]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $modeled && [$master getName] ni $masters} {
    lappend masters [$master getName]
  }
}
foreach name $masters {
  set ports [dict create]
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base index]} {
      set width [expr {[dict exists $ports $base] ? max([lindex [dict get $ports $base] 1], $index + 1) : $index + 1}]
      dict set ports $base [list $direction $width]
    } else {
      dict set ports [$mterm getName] [list $direction 0]
    }
  }
  puts $handle "module $name ([join [dict keys $ports] {, }]);"
  dict for {port entry} $ports {
    lassign $entry direction width
    puts $handle "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$port;"
  }
  puts $handle "endmodule\n"
}
close $handle

# TILE CHAINS
# At the top a tile instance passes each of its chains through with the
# length and inversions that the trace of the tile's own database found.
set tile_chains [dict create]
if {[info exists ::env(SCAN_TILE_TABLE)]} {
  set handle [open $::env(SCAN_TILE_TABLE)]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^(\d+)\s+(\d+)\s+([01])\s} $line -> chain length inverted]} {
      close $handle
      error "cannot read the tile chain line '$line'"
    }
    dict set tile_chains $chain [list $length $inverted]
  }
  close $handle
  if {[dict size $tile_chains] == 0} { error "no chains in $::env(SCAN_TILE_TABLE)" }
}

# SCAN FLOPS
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# SYNCHRONIZER FIRST STAGES
# A first stage is a flop whose D comes from an asynchronous reset pin with
# nothing but buffers between them.
proc port_behind {net} {
  foreach step {1 2 3 4 5 6 7 8} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set async_inputs {rst_n axil_rst_n}
if {[info exists ::env(SCAN_ASYNC_INPUTS)]} { set async_inputs $::env(SCAN_ASYNC_INPUTS) }
set first_stages {}
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm D] getNet]
  if {$net ne "NULL" && [port_behind $net] in $async_inputs} {
    lappend first_stages $name
  }
}

# CHAIN TRACE
# Loads of a chain net, seen through buffers and inverters: the SI pin of a
# scan flop, the scan input of a tile, or an output port.
proc chain_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} { lappend found [list flop $inst $inverted] }
    } elseif {[[$inst getMaster] isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} { lappend found [list tile [list $inst $index] $inverted] }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set flip [expr {$inverted ^ [string match INV* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] $flip]
        }
      }
    }
  }
  return $found
}

# The tile under a top run takes its chain count from its scan ports.
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_count $::env(SCAN_CHAINS)
} else {
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chain_count }
  }
}
set tile_chain_count [dict size $tile_chains]
set tile_instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile\d+$} [$inst getName]]} { incr tile_instances }
}
set table {}
set hex {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set last ""
  set tiles {}
  set ended 0
  while {!$ended} {
    set loads {}
    foreach load [chain_loads $net 0] {
      if {[lindex $load 0] ne "port" || [string match scan_out* [lindex $load 1]]} { lappend loads $load }
    }
    if {[llength $loads] != 1} {
      lappend faults "chain $chain has [llength $loads] successors after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inversions $inverted
    switch $kind {
      port {
        if {$object ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $object" }
        set ended 1
      }
      flop {
        set name [$object getName]
        if {[dict get $scan_flops $name]} {
          lappend faults "chain $chain meets $name a second time"
          break
        }
        dict set scan_flops $name 1
        incr length
        incr inversions
        set last $name
        set net [[$object findITerm QN] getNet]
      }
      tile {
        lassign $object inst index
        if {![dict exists $tile_chains $index]} {
          lappend faults "chain $chain enters [$inst getName] scan_in\[$index\], which the tile table lacks"
          break
        }
        if {"[$inst getName].$index" in $tiles} {
          lappend faults "chain $chain enters [$inst getName] chain $index a second time"
          break
        }
        lassign [dict get $tile_chains $index] tile_length tile_inverted
        incr length $tile_length
        incr inversions $tile_inverted
        set last "[$inst getName]/chain$index"
        lappend tiles "[$inst getName].$index"
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at an unconnected output after $length flops"
      break
    }
  }
  if {!$ended} continue

  # Chain k below the tiles' share runs through tile k / n, chain k mod n,
  # where n is the tile's chain count. The level's own chains follow.
  if {$tile_chain_count > 0} {
    if {$chain < $tile_instances * $tile_chain_count} {
      set wanted [list "u_tile[expr {$chain / $tile_chain_count}].[expr {$chain % $tile_chain_count}]"]
    } else {
      set wanted {}
    }
    if {$tiles ne $wanted} {
      lappend faults "chain $chain passes through [expr {[llength $tiles] ? [join $tiles {, }] : {no tile}}], wanted [expr {[llength $wanted] ? $wanted : {no tile}}]"
    }
  }

  set first_stage [expr {$last in $first_stages}]
  lappend table [format "%-3d %6d %d %d %s %s" $chain $length [expr {$inversions % 2}] $first_stage \
    [expr {$last eq "" ? "-" : $last}] [expr {[llength $tiles] ? [join $tiles ,] : "-"}]]
  lappend hex [format %08x [expr {(($inversions % 2) << 31) | $length}]]
}

set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed} { lappend faults "$missed scan flops are on no chain" }

# TABLES
set handle [open $out/chains.txt w]
puts $handle "# chain length inverted last_is_first_stage last_flop tiles"
puts $handle [join $table \n]
close $handle
set handle [open $out/chains.hex w]
puts $handle [join $hex \n]
close $handle

puts "# $::env(LEVEL): [dict size $scan_flops] scan flops, [llength $first_stages] synchronizer first stages"
puts "# chain length inverted last_is_first_stage last_flop tiles"
puts [join $table \n]

set lengths [lmap line $table {lindex $line 1}]
if {[llength $faults] == 0 && [llength $table] == $chain_count} {
  puts "PASS chain_trace: $chain_count chains of [join $lengths {, }] flops"
} else {
  foreach fault [lrange $faults 0 9] {
    puts "FAIL chain_trace: $fault"
  }
  if {[llength $faults] == 0} { puts "FAIL chain_trace: [llength $table] of $chain_count chains traced" }
}

# End no chain on a synchronizer's first stage.
set ends {}
foreach line $table {
  if {[lindex $line 3]} { lappend ends "chain [lindex $line 0] ends on [lindex $line 4]" }
}
if {[llength $ends]} {
  puts "FAIL chain_ends: [join $ends {; }]"
} else {
  puts "PASS chain_ends: no chain ends on a synchronizer first stage ([expr {[llength $first_stages] ? [join $first_stages {, }] : {none at this level}}])"
}

if {[llength $faults] || [llength $ends] || [llength $table] != $chain_count} {
  exit 1
}
