source flow/common.tcl

read_db $::env(CHECK_DB)
read_timing

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set results {}

proc check {ok item message} {
  lappend ::results [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
  return $ok
}

proc detail {items} {
  if {[llength $items] == 0} { return "" }
  return ": [join [lrange $items 0 9] {; }]"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# UTILIZATION
# The core is sized from the synthesized netlist itself: every kit cell that it
# instantiates, at its LEF size. Only the tile has a starting utilization
# target; the top's outline follows its tiles and SRAMs.
if {[info exists ::env(UTILIZATION)]} {
  set netlist [open $::env(LEVEL_DIR)/1_synth.v]
  set cell_area 0.0
  set cells 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr cells
    }
  }
  close $netlist
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {$cell_area / $core_area}]
  check [expr {$cells > 0 && abs($utilization - $::env(UTILIZATION)) <= 0.005}] utilization \
    [format "synthesized %.1f um2 in a core of %.1f um2 is %.2f%%, target %.0f%% within 0.5 points" \
      $cell_area $core_area [expr {100 * $utilization}] [expr {100 * $::env(UTILIZATION)}]]
} else {
  lappend results [format "%-4s %-18s %s" N/A utilization "no starting utilization target at this level"]
}

# PIN SIDES AND LAYERS
set die [$block getDieArea]
proc pin_side {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set sides [env_dict PIN_SIDES]
set layers [env_dict PIN_LAYERS]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$wanted ne ""} break
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [pin_side $box]
  set layer [[$box getTechLayer] getName]
  if {$side ne $wanted} {
    lappend misplaced "$name is on the $side edge, wanted $wanted"
  } elseif {$layer ni [dict get $layers $wanted]} {
    lappend misplaced "$name is on $layer, wanted [join [dict get $layers $wanted] { or }]"
  }
}
check [expr {[llength $misplaced] == 0}] pin_sides \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on their edge and layer[detail $misplaced]"

# STREAM PIN ORDER
# The stream pins run west to east in the neighbour's order: each stream's
# tdata from bit 0 to 127, then tvalid, tready and tlast.
if {[info exists ::env(PIN_ORDER)]} {
  set expected {}
  foreach stream [split $::env(PIN_ORDER) ,] {
    for {set bit 0} {$bit < 128} {incr bit} { lappend expected "${stream}_tdata\[$bit\]" }
    lappend expected ${stream}_tvalid ${stream}_tready ${stream}_tlast
  }
  set found {}
  foreach name $expected {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend found [list $name none]; continue }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend found [list $name [expr {[$box xMin] + [$box xMax]}]]
  }
  set out_of_order {}
  set previous -1
  foreach item $found {
    lassign $item name x
    if {$x eq "none"} { lappend out_of_order "$name is missing"; continue }
    if {$x <= $previous} { lappend out_of_order "$name is not east of the pin before it" }
    set previous $x
  }
  check [expr {[llength $out_of_order] == 0}] pin_order \
    "[llength $expected] stream pins west to east as [join [split $::env(PIN_ORDER) ,] {, }][detail $out_of_order]"
}

# PARTNER OFFSETS
# Each east pin lies within one track of its west partner, on the same layer.
if {[info exists ::env(PIN_PARTNERS)]} {
  lassign [split $::env(PIN_PARTNERS) :] from to
  set checked 0
  set worst 0
  set apart {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first $from $name] < 0} continue
    set partner_name [regsub $from $name $to]
    set partner [$block findBTerm $partner_name]
    if {$partner eq "NULL"} {
      lappend apart "$name has no partner $partner_name"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set other [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set offset [expr {abs(([$box yMin] + [$box yMax]) - ([$other yMin] + [$other yMax])) / 2}]
    set worst [expr {max($worst, $offset)}]
    if {[$other getTechLayer] ne $layer} {
      lappend apart "$partner_name is on [[$other getTechLayer] getName], $name on [$layer getName]"
    } elseif {$offset > [$layer getPitch]} {
      lappend apart "$partner_name is [format %.3f [microns $offset]] um off $name"
    }
    incr checked
  }
  check [expr {$checked > 0 && [llength $apart] == 0}] partner_offsets \
    "$checked pairs, largest offset [format %.3f [microns $worst]] um[detail $apart]"
}

# SUPPLY PINS
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { lappend supply_layers "$net_name missing"; continue }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check [expr {$supply_layers eq [list $::env(SUPPLY_PIN_LAYER)]}] supply_pins \
  "supply pins on [join $supply_layers {, }], wanted $::env(SUPPLY_PIN_LAYER)"

# MACROS
# The keep-out is judged on the placement rows, which the floorplan cuts
# around each macro, so that it holds from global placement on.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halo [expr {round([env_list MACRO_HALO] eq "" ? 0 : $::env(MACRO_HALO) * $dbu)}]
set orientations [env_list MACRO_ORIENTATIONS]
set crowded {}
set turned {}
foreach macro $macros {
  set allowed {}
  foreach entry $orientations {
    if {[regexp {^([^=]+)=(.+)$} $entry -> pattern wanted]} {
      if {[string match $pattern [$macro getName]]} { set allowed [split $wanted ,]; break }
    } else {
      lappend allowed $entry
    }
  }
  if {[llength $orientations] && [$macro getOrient] ni $allowed} {
    lappend turned "[$macro getName] is [$macro getOrient], wanted [join $allowed { or }]"
  }
  set box [$macro getBBox]
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend crowded "row [$row getName] inside the keep-out of [$macro getName]"
    }
  }
}
check [expr {[llength $crowded] == 0}] macro_keepouts \
  "[llength $macros] macros, no row within [format %.2f [microns $halo]] um[detail $crowded]"
check [expr {[llength $turned] == 0}] macro_orientation \
  "[llength $macros] macros as [expr {[llength $orientations] ? [join $orientations {, }] : {any orientation}}][detail $turned]"

# ROUTING LAYERS
# The settings and the drawn grid stay within the specification's layers.
set limits [open signoff/$::env(LEVEL).limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
set layer_faults {}
if {[layer_level $::env(MAX_ROUTING_LAYER)] > [layer_level $top_layer]} {
  lappend layer_faults "signals may use $::env(MAX_ROUTING_LAYER) above $top_layer"
}
if {[layer_level $::env(MIN_ROUTING_LAYER)] < 1 || [layer_level $::env(MIN_CLOCK_LAYER)] < 1} {
  lappend layer_faults "the lowest routing layer is not a routing layer"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > [layer_level $top_supply_layer]} {
        lappend layer_faults "$net_name has a strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $top_supply_layer]} {
        lappend layer_faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
check [expr {[llength $layer_faults] == 0}] routing_layers \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) within $top_layer, supply within $top_supply_layer[detail $layer_faults]"

# SCAN FLOPS
set plain {}
set scan_flops [dict create]
foreach cell [all_registers -cells] {
  set reference [get_property $cell ref_name]
  if {[string match ICG* $reference]} continue
  if {[[[ord::get_db] findMaster $reference] isBlock]} continue
  if {![string match SDFH* $reference]} {
    lappend plain "[get_full_name $cell] ($reference)"
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
check [expr {[dict size $scan_flops] > 0 && [llength $plain] == 0}] scan_flops \
  "[dict size $scan_flops] scan flops, [llength $plain] others[detail $plain]"

# SCAN CHAINS
# Each chain runs from scan_in[c] to scan_out[c] through SI and QN, with only
# buffers and inverters between flops, and inverts an even number of times.
proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] 0] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst 0]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach load [chain_loads [$out getNet]] {
            lassign $load kind object inverted
            lappend found [list $kind $object [expr {$inverted ^ [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

set chain_faults {}
set lengths {}
set first [env_value SCAN_FIRST_CHAIN 0]
for {set chain $first} {$chain < $first + $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  while {1} {
    set loads [chain_loads $net]
    set next {}
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "flop" || [string match scan_out* $object]} { lappend next $load }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain has [llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object inverted
    set inversions [expr {$inversions + $inverted}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $object" }
      break
    }
    set name [$object getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend chain_faults "chain $chain meets $name twice or off the flop list"
      break
    }
    dict set scan_flops $name 1
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$inversions % 2} { lappend chain_faults "chain $chain inverts" }
  lappend lengths $length
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed} { lappend chain_faults "$missed scan flops are on no chain" }
check [expr {[llength $chain_faults] == 0}] scan_chains \
  "[llength $lengths] chains of [join $lengths {, }] flops[detail $chain_faults]"

# VERDICT
set report $::env(LEVEL_DIR)/reports/check_floorplan.txt
set handle [open $report w]
puts $handle [join $results \n]
close $handle
puts [join $results \n]
if {[llength [lsearch -all $results FAIL*]]} {
  puts "check_floorplan: FAIL ([llength [lsearch -all $results FAIL*]] items), see $report"
  exit 1
}
puts "check_floorplan: PASS"
