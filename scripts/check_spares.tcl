# Spare cells of a level on its final database (doc/plan.rst, section Spare
# cells): the groups and their mix, each spare at the master and place at
# which the global placement stage inserted it, its inputs on its group's
# holding tie and its output open (a spare flop: its scan chain, the scan
# enable and the level's clock alone), none over a macro, in a hard
# blockage or among the tiles, and the reach from every register of the level
# to the nearest group with a free flop and a free spare of every kind.
#
# Inputs: CHECK_DB (final), SPARE_REF_DB (the database written by the stage
# that inserted them), SPARE_CELLS, SPARE_HOLD, SPARE_GROUPS (the
# plan's count), SPARE_REACH_UM (the plan's reach), SCAN_ENABLE, CLOCK_PORT,
# MACRO_HALO (um), SPARE_TILE_MASTER (optional: no spare within the hull of
# the tiles), SPARE_REPORT (file).

# Spare cells carry this prefix (flow/spares.tcl).
proc is_spare_name {name} {
  return [string match spare_g* $name]
}

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set results {}
set faults {}

proc check {ok item message} {
  lappend ::results [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
}

proc fault {item message} {
  lappend ::faults [format "FAIL %-16s %s" $item $message]
}

foreach name {CHECK_DB SPARE_REF_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL spares: no database to read ($name)"
    exit 1
  }
}
foreach name {SPARE_CELLS SPARE_HOLD SPARE_GROUPS SPARE_REACH_UM SCAN_ENABLE CLOCK_PORT SPARE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL spares: setting $name missing"
    exit 1
  }
}

# REFERENCE
# Master, place and orientation of every spare as inserted.
set ::env(RECORD_DB) $::env(SPARE_REF_DB)
if {[catch {exec [env_value OPENROAD openroad] -exit -no_init -no_splash -threads 1 scripts/spare_record.tcl} record]} {
  puts "FAIL spares: the inserted spares could not be read from $::env(SPARE_REF_DB): $record"
  exit 1
}
set inserted [dict create]
foreach line [split $record \n] {
  if {[lindex $line 0] ne "spare"} continue
  lassign $line - name master x y orient
  dict set inserted $name [list $master [list $x $y] $orient]
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { return [expr {$value / $::dbu}] }

# MIX
set mix [dict create]
foreach word $::env(SPARE_CELLS) {
  lassign [split $word :] kind master
  dict set mix $kind $master
}
dict set mix hold $::env(SPARE_HOLD)

set groups [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_spare_name $name]} continue
  lappend spares $inst
  if {![regexp {^(spare_g[0-9]+)_(.+)$} $name -> tag kind]} {
    fault group "$name: not of the form spare_gNN_KIND"
    continue
  }
  dict set groups $tag $kind $inst
}

# GROUPS AND TYPES
set type_counts [dict create]
dict for {tag members} $groups {
  dict for {kind master} $mix {
    if {![dict exists $members $kind]} {
      fault group "$tag has no $kind ($master)"
      continue
    }
    set inst [dict get $members $kind]
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      fault group "$tag $kind is $actual, the plan's master is $master"
    }
    dict incr type_counts $actual
  }
  dict for {kind inst} $members {
    if {![dict exists $mix $kind]} { fault group "$tag has an extra cell [$inst getName]" }
  }
}
set group_count [dict size $groups]
check [expr {$group_count == $::env(SPARE_GROUPS) && ![llength [lsearch -all $faults "FAIL group*"]]}] groups \
  "$group_count groups of [dict size $mix] cells ([llength $spares] cells), the plan gives $::env(SPARE_GROUPS)"

# INSERTED MASTER AND PLACE
set moved 0
dict for {name was} $inserted {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault inserted "$name was removed"
    incr moved
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne $was} {
    fault inserted "$name: inserted as $was, now $now"
    incr moved
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault inserted "$name is [$inst getPlacementStatus]"
    incr moved
  }
}
foreach inst $spares {
  if {![dict exists $inserted [$inst getName]]} {
    fault inserted "[$inst getName] was not inserted by the stage"
    incr moved
  }
}
check [expr {$moved == 0 && [dict size $inserted] > 0}] inserted \
  "[dict size $inserted] spares inserted, [expr {[dict size $inserted] - $moved}] at their inserted master, place and orientation"

# CONNECTIONS
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The port that a net comes from, through buffers only.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return "" }
    set net [net_of [$driver getInst] A]
  }
  return ""
}

# The cell pin that drives a net, through buffers.
proc source_pin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return [list [$inst getName] [[$driver getMTerm] getName]] }
    set net [net_of $inst A]
  }
  return ""
}

# Every load of a net, through buffers and inverters, as name/pin words.
proc sink_pins {net} {
  set sinks {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$current eq "NULL" || $current in $seen} continue
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks "port [$bterm getName]" }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
        lappend frontier [net_of $inst Y]
      } else {
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
      }
    }
  }
  return $sinks
}

set connection_faults 0
dict for {tag members} $groups {
  set low "NULL"
  if {[dict exists $members hold]} {
    set hold [dict get $members hold]
    foreach iterm [$hold getITerms] {
      if {[$iterm isOutputSignal]} { set low [$iterm getNet] }
    }
  }
  if {$low eq "NULL"} {
    fault connection "$tag: the holding tie drives no net"
    incr connection_faults
    continue
  }
  # The holding net serves this group's spares alone.
  foreach iterm [$low getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [[$iterm getInst] getName]
    if {![string match ${tag}_* $load]} {
      fault connection "$tag: its holding net [$low getName] reaches $load/[[$iterm getMTerm] getName]"
      incr connection_faults
    }
  }
  if {[llength [$low getBTerms]]} {
    fault connection "$tag: its holding net [$low getName] reaches a port"
    incr connection_faults
  }
  dict for {kind inst} $members {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set where "[$inst getName]/$pin on [net_name $net]"
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
          fault connection "$where: a supply pin off its supply net"
          incr connection_faults
        }
        continue
      }
      if {$kind eq "hold"} continue
      if {[$master isSequential]} {
        switch -- $pin {
          D { set ok [expr {$net eq $low}] }
          SE { set ok [expr {$net ne "NULL" && [source_port $net] eq $::env(SCAN_ENABLE)}] }
          CLK { set ok [expr {$net ne "NULL" && [source_port $net] eq $::env(CLOCK_PORT)}] }
          SI {
            set source [expr {$net eq "NULL" ? "" : [source_pin $net]}]
            set ok [expr {[string match "port scan_in*" $source] ||
              ([llength $source] == 2 && [lindex $source 1] eq "QN")}]
          }
          QN {
            set ok [expr {$net ne "NULL"}]
            if {$ok} {
              foreach sink [sink_pins $net] {
                if {![string match "port scan_out*" $sink] &&
                    !([lindex $sink 1] eq "SI" && [string match SDFH* [lindex $sink 2]])} {
                  set ok 0
                  set where "$where, which reaches $sink"
                }
              }
            }
          }
          default { set ok 0 }
        }
      } elseif {[$iterm isOutputSignal]} {
        set ok [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
      } else {
        set ok [expr {$net eq $low}]
      }
      if {!$ok} {
        fault connection $where
        incr connection_faults
      }
    }
  }
}
check [expr {$connection_faults == 0 && $group_count > 0}] connections \
  "supplies joined, inputs on the group's holding tie, outputs open, flops on their chain, the scan enable and the clock: $connection_faults faults"

# PLACES
# No spare over a macro (with the halo), in a hard blockage, within the hull
# of the tiles (their channels and the clock spine's sites), or outside the
# core.
set halo [expr {round([env_value MACRO_HALO 0] * $dbu)}]
set forbidden {}
set hull {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lappend forbidden [list "macro [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[env_value SPARE_TILE_MASTER ""] eq [$master getName]} {
    if {$hull eq ""} {
      set hull [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $hull a b c d
      set hull [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] \
        [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
    }
  }
}
if {[env_value SPARE_TILE_MASTER ""] ne ""} {
  if {$hull eq ""} {
    fault place "no tile of $::env(SPARE_TILE_MASTER) to bound the channels"
  } else {
    lappend forbidden [list "the tiles' hull (channels)" {*}$hull]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend forbidden [list "hard blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set place_faults 0
foreach inst $spares {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault place "[$inst getName] lies outside the core"
    incr place_faults
  }
  foreach item $forbidden {
    lassign $item what x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fault place [format "%s at (%.3f %.3f) overlaps %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] $what]
      incr place_faults
      break
    }
  }
}
check [expr {$place_faults == 0 && [llength $spares] > 0}] places \
  "[llength $spares] spares, none over a macro (halo [env_value MACRO_HALO 0] um), in a hard blockage[expr {[env_value SPARE_TILE_MASTER ""] ne "" ? ", among the tiles" : ""}] or outside the core: $place_faults faults"

# REACH
# From each register of the level (spares aside) to the nearest group in
# which a flop and a spare of every other kind are free, Manhattan distance
# between cell centres, counted to the farthest of the spares that it needs.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[[$inst getMaster] isSequential]} continue
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
    } elseif {[[$iterm getMTerm] getName] ni {SI SE CLK} && ($net eq "NULL" || ![string match spare_g*_lo [$net getName]])} {
      return 0
    }
  }
  return 1
}

set usable {}
dict for {tag members} $groups {
  set kinds [dict create]
  dict for {kind inst} $members {
    if {$kind eq "hold"} continue
    if {![free_spare $inst]} continue
    set class [expr {[string match flop* $kind] ? "flop" : $kind}]
    dict lappend kinds $class [centre $inst]
  }
  set needed [lsort -unique [lmap word $::env(SPARE_CELLS) {
    set kind [lindex [split $word :] 0]
    expr {[string match flop* $kind] ? "flop" : $kind}
  }]]
  set complete 1
  foreach class $needed {
    if {![dict exists $kinds $class]} { set complete 0 }
  }
  if {$complete} { lappend usable [list $tag $kinds] }
}

set worst -1
set worst_register ""
set worst_group ""
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [is_spare_name [$inst getName]]} continue
  if {[string match ICG* [$master getName]]} continue
  incr registers
  lassign [centre $inst] x y
  set best 1e30
  set best_group ""
  foreach group $usable {
    lassign $group tag kinds
    set far 0
    dict for {class places} $kinds {
      set near 1e30
      foreach place $places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $near} { set near $distance }
      }
      if {$near > $far} { set far $near }
    }
    if {$far < $best} {
      set best $far
      set best_group $tag
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_register [$inst getName]
    set worst_group $best_group
  }
}
set reach [expr {$worst < 0 ? -1 : [um $worst]}]
check [expr {$registers > 0 && [llength $usable] > 0 && $reach >= 0 && $reach <= $::env(SPARE_REACH_UM)}] reach \
  [format "%.1f um from %s to %s at most, over %d registers and %d usable groups; the plan's reach is %s um" \
    $reach $worst_register $worst_group $registers [llength $usable] $::env(SPARE_REACH_UM)]

# SHARE
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
}
lappend results [format "INFO %-16s %d spares of %d standard cells (%.2f%%), fill, decap and well ties left out" \
  share [llength $spares] $cells [expr {$cells ? 100.0 * [llength $spares] / $cells : 0}]]
dict for {master count} $type_counts {
  lappend results [format "INFO %-16s %-28s %d" type $master $count]
}

# VERDICT
file mkdir [file dirname $::env(SPARE_REPORT)]
set handle [open $::env(SPARE_REPORT) w]
puts $handle [join $results \n]
puts $handle "\nfaults"
puts $handle [join $faults \n]
puts $handle "\ngroups (lower left corner of each group's first cell, um)"
dict for {tag members} $groups {
  set first [dict get $members [lindex [dict keys $members] 0]]
  lassign [$first getLocation] x y
  puts $handle [format "%s %.3f %.3f" $tag [um $x] [um $y]]
}
close $handle
puts [join $results \n]
# The first ten faults of each item.
set shown [dict create]
foreach line $faults {
  set item [lindex $line 1]
  dict incr shown $item
  if {[dict get $shown $item] <= 10} { puts $line }
}
if {[llength [lsearch -all $results FAIL*]] || [llength $faults]} {
  puts "check_spares: FAIL, see $::env(SPARE_REPORT)"
  exit 1
}
puts "check_spares: PASS, see $::env(SPARE_REPORT)"
