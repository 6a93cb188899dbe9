set limit 32.0                 ;# percent of the standard cells, the specification's limit

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL slvt: no database to read"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# COUNT BY FLAVOUR
# Taps, fillers and decaps carry no logic, so they are listed but left out of
# the share. Macros and tiles have no flavour of their own.
set counts [dict create L 0 R 0 SL 0]
set physical [dict create L 0 R 0 SL 0]
set unknown {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr physical $flavour
  } else {
    dict incr counts $flavour
  }
}

# REPORT
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "%-6s %8s %7s %10s" flavour cells share physical]
foreach flavour {L R SL} {
  set share [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0.0}]
  puts [format "%-6s %8d %6.1f%% %10d" $flavour [dict get $counts $flavour] $share [dict get $physical $flavour]]
}
puts "$macros macro instances not counted"

set failed 0
if {[llength $unknown]} {
  puts "FAIL slvt: [llength $unknown] cells of no known flavour: [join [lrange $unknown 0 9] {; }]"
  set failed 1
}
if {$total == 0} {
  puts "FAIL slvt: no standard cells in $::env(CHECK_DB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
puts [format "%s slvt: %d of %d standard cells are SLVT (%.1f%%), limit %.0f%%" \
  $verdict [dict get $counts SL] $total $share $limit]
if {$failed || $verdict eq "FAIL"} {
  exit 1
}
