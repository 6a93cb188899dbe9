# Writes the trial patch of the metal-only ECO (flow/eco_metal.tcl): the
# output net of one register is re-driven through a spare buffer, which
# changes no function. The register is the one whose distance to the spare
# (Manhattan, between cell centres) comes nearest the plan's reach without
# passing it, among the registers whose output net keeps at least
# TRIAL_MIN_SLACK_PS of setup slack at SS, drives no port and drives no
# clock pin.
#
# Inputs: CHECK_DB, CHECK_SPEF, CHECK_SDC, LIBS_SS, MACRO_LIBS_SS (optional),
# TRIAL_SPARE (a spare buffer), TRIAL_REACH_UM, TRIAL_MIN_SLACK_PS,
# TRIAL_PATCH (the file written).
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
set spare [$block findInst $::env(TRIAL_SPARE)]
if {$spare eq "NULL"} { error "no spare $::env(TRIAL_SPARE)" }
set box [$spare getBBox]
set sx [expr {([$box xMin] + [$box xMax]) / 2.0}]
set sy [expr {([$box yMin] + [$box yMax]) / 2.0}]
set reach [expr {$::env(TRIAL_REACH_UM) * $dbu}]

set best ""
set best_distance -1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_g* [$inst getName]]} continue
  if {[string match ICG* [$master getName]]} continue
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $sx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $sy)}]
  if {$distance > $reach || $distance <= $best_distance} continue
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[llength [$net getBTerms]]} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} { set clocked 1 }
  }
  if {$clocked} continue
  set slack [get_property [get_pins [$inst getName]/QN] slack_max]
  if {$slack eq "INF" || $slack < $::env(TRIAL_MIN_SLACK_PS)} continue
  set best [list [$inst getName] [$net getName] $slack]
  set best_distance $distance
}
if {$best eq ""} { error "no register within $::env(TRIAL_REACH_UM) um of $::env(TRIAL_SPARE) with the slack asked for" }
lassign $best register net slack
set handle [open $::env(TRIAL_PATCH) w]
puts $handle "# Trial patch of the metal-only ECO, written by scripts/metal_trial_patch.tcl"
puts $handle "# from $::env(CHECK_DB). It changes no function: the output net of"
puts $handle [format "# %s (%.1f um from %s, %.1f ps of setup slack at SS) is re-driven" $register [expr {$best_distance / $dbu}] $::env(TRIAL_SPARE) $slack]
puts $handle "# through the spare buffer."
puts $handle [list eco_buffer $net $::env(TRIAL_SPARE)]
close $handle
puts [format "trial: %s, net %s, %.1f um from %s, slack %.1f ps" $register $net [expr {$best_distance / $dbu}] $::env(TRIAL_SPARE) $slack]
