source flow/common.tcl

read_db $::env(CHECK_DB)
read_timing

set block [ord::get_db_block]
regexp {([^.]+)\.sdc$} $::env(CHECK_SDC) -> mode
set results {}

proc check {ok item message} {
  lappend ::results [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
}

proc detail {items} {
  if {[llength $items] == 0} { return "" }
  return ": [join [lrange $items 0 9] {; }]"
}

# UNMATCHED NAMES
# Each object query in the constraints must find something for every pattern
# that it is given. The queries are wrapped while the file is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter -hierarchical -regexp -nocase -quiet}} {
        lappend flags $word
        if {$word in {-of_objects -filter}} { lappend flags [lindex $args [incr i]] }
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" ni $flags && "-quiet" ni $flags} {
      foreach pattern $patterns {
        if {![llength [::sta::COMMAND -quiet {*}$flags $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [::sta::COMMAND {*}$args]
  }]
}

read_sdc $::env(CHECK_SDC)
check [expr {[llength $unmatched] == 0}] sdc_names \
  "[llength $unmatched] object queries match nothing[detail $unmatched]"

# UNCONSTRAINED ENDPOINTS
# The file is read as sign-off reads it, with its case analysis.
set setup_report $::env(LEVEL_DIR)/reports/check_setup_$mode.txt
set clean [check_setup -verbose > $setup_report]
set handle [open $setup_report]
set lines [split [string trim [read $handle]] \n]
close $handle
check $clean constrained "check_setup [expr {$clean ? {is clean} : {reports}}][detail $lines]"

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    lappend faults "$name is [string tolower [$inst getPlacementStatus]]"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
check [expr {[llength $faults] == 0}] macros "[llength $macros] macros placed and legal[detail $faults]"

# SUPPLY CONNECTIONS
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName] is open"
    } elseif {[$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    lappend open_pins "$name has no grid"
  }
}
check [expr {$supply_pins > 0 && [llength $open_pins] == 0}] supply \
  "$supply_pins supply pins on their nets[detail $open_pins]"

# VERDICT
set report $::env(LEVEL_DIR)/reports/check_placed_$mode.txt
set handle [open $report w]
puts $handle [join $results \n]
close $handle
puts [join $results \n]
set failed [llength [lsearch -all $results FAIL*]]
if {$failed} {
  puts "check_placed $mode: FAIL ($failed items), see $report"
  exit 1
}
puts "check_placed $mode: PASS"
