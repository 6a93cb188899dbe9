# For each spare group of a routed level: how many cells of the near-critical
# setup paths at SS stand within NEAR_UM of the group's box, and the worst
# slack among the paths through them. A path is near-critical when its slack
# is below SLACK_PS; the worst path of every endpoint is taken.
#
# Inputs: CHECK_DB, CHECK_SPEF, CHECK_SDC, LIBS_SS, MACRO_LIBS_SS (optional),
# SLACK_PS, NEAR_UM.
read_db $::env(CHECK_DB)
foreach lib [concat $::env(LIBS_SS) [expr {[info exists ::env(MACRO_LIBS_SS)] ? $::env(MACRO_LIBS_SS) : ""}]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set near [expr {$::env(NEAR_UM) * $dbu}]

# Worst slack of a near-critical path through each cell.
set paths [find_timing_paths -path_delay max -slack_max [expr {$::env(SLACK_PS)}] \
  -group_path_count 100000 -endpoint_path_count 1]
set worst [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $worst $name] || [dict get $worst $name] > $slack} {
      dict set worst $name $slack
    }
  }
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> tag]} continue
  set box [$inst getBBox]
  if {![dict exists $groups $tag]} {
    dict set groups $tag [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign [dict get $groups $tag] a b c d
    dict set groups $tag [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] \
      [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
  }
}

puts [format "%d endpoints with a setup path under %s ps at SS, %d cells on them" \
  [llength $paths] $::env(SLACK_PS) [dict size $worst]]
puts [format "%-10s %8s %8s %6s %10s" group x_um y_um cells worst_ps]
dict for {tag box} $groups {
  lassign $box x0 y0 x1 y1
  set count 0
  set least ""
  dict for {name slack} $worst {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 - $near && [$cell xMin] < $x1 + $near && [$cell yMax] > $y0 - $near && [$cell yMin] < $y1 + $near} {
      incr count
      if {$least eq "" || $slack < $least} { set least $slack }
    }
  }
  puts [format "%-10s %8.1f %8.1f %6d %10s" $tag [expr {($x0 + $x1) / 2 / $dbu}] [expr {($y0 + $y1) / 2 / $dbu}] \
    $count [expr {$least eq "" ? "-" : [format %.1f $least]}]]
}
