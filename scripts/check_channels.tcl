source flow/common.tcl

set results {}

proc check {ok item message} {
  lappend ::results [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $message]
}

proc um {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) to (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL channels: no database to read"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit [expr {round($::env(CHANNEL_MAX_UM) * [$block getDbUnitsPerMicron])}]

# TILE ROWS
# Tiles are grouped into rows by their lower edge and sorted west to east.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CHANNEL_TILE_MASTER)} {
    lappend tiles $inst
  }
}
set rows [dict create]
foreach tile $tiles {
  dict lappend rows [[$tile getBBox] yMin] $tile
}
set row_keys [lsort -integer [dict keys $rows]]
set row_faults {}
if {[llength $row_keys] != $::env(CHANNEL_TILE_ROWS)} {
  lappend row_faults "[llength $tiles] tiles in [llength $row_keys] rows by their lower edge, wanted $::env(CHANNEL_TILE_ROWS)"
}
set ordered_rows {}
foreach key $row_keys {
  lappend ordered_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $key]]
}
check [expr {[llength $tiles] > 0 && [llength $row_faults] == 0}] tile_rows \
  "[llength $tiles] tiles of $::env(CHANNEL_TILE_MASTER) in [llength $row_keys] rows[expr {[llength $row_faults] ? ": [join $row_faults {; }]" : ""}]"

# CHANNELS
# A channel is the gap between two neighbouring tiles of a row, over the
# height that both share, or the gap between two rows, over the width that
# both span.
set channels {}
set row_index 0
foreach row $ordered_rows {
  incr row_index
  for {set index 1} {$index < [llength $row]} {incr index} {
    set left [[lindex $row [expr {$index - 1}]] getBBox]
    set right [[lindex $row $index] getBBox]
    set width [expr {[$right xMin] - [$left xMax]}]
    lappend channels [list "row $row_index, [[lindex $row [expr {$index - 1}]] getName] to [[lindex $row $index] getName]" \
      $width [$left xMax] [expr {max([$left yMin], [$right yMin])}] [$right xMin] [expr {min([$left yMax], [$right yMax])}]]
  }
}
for {set index 1} {$index < [llength $ordered_rows]} {incr index} {
  set lower [lindex $ordered_rows [expr {$index - 1}]]
  set upper [lindex $ordered_rows $index]
  set south [tcl::mathfunc::max {*}[lmap tile $lower {[$tile getBBox] yMax}]]
  set north [tcl::mathfunc::min {*}[lmap tile $upper {[$tile getBBox] yMin}]]
  set west [tcl::mathfunc::min {*}[lmap tile [concat $lower $upper] {[$tile getBBox] xMin}]]
  set east [tcl::mathfunc::max {*}[lmap tile [concat $lower $upper] {[$tile getBBox] xMax}]]
  lappend channels [list "rows $index and [expr {$index + 1}]" [expr {$north - $south}] $west $south $east $north]
}

foreach channel $channels {
  lassign $channel name width x0 y0 x1 y1
  check [expr {$width >= 0 && $width <= $limit}] channel_width \
    [format "%-32s %7.3f um, limit %.1f um" $name [um $width] $::env(CHANNEL_MAX_UM)]
}

# U-TURN COLUMN
# Reported beside the channels, from the easternmost tile to the die edge.
set die [$block getDieArea]
set tile_east [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
lappend results [format "%-4s %-22s %-32s %7.3f um to the die edge" INFO uturn_column "east of the tiles" [um [expr {[$die xMax] - $tile_east}]]]

proc allowed_name {name} {
  foreach pattern [env_list CHANNEL_ALLOWED] {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# A spine buffer drives only other spine buffers and tile clock pins, and
# reaches at least one tile.
proc feeds_tiles_only {inst} {
  set frontier [list $inst]
  set tiles 0
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {$load_master eq $::env(CHANNEL_TILE_MASTER) && [[$iterm getMTerm] getName] eq "clk"} {
        incr tiles
      } elseif {[string match BUF* $load_master] && [allowed_name [$load getName]]} {
        lappend frontier $load
      } else {
        return 0
      }
    }
  }
  return [expr {$tiles > 0}]
}

# CELLS IN CHANNELS
# Every standard cell whose box overlaps a channel is listed. Well ties,
# fill and decap are counted apart. A buffer of the clock spine is allowed
# when its name says so and it drives only the spine and tile clock pins. Any
# other cell fails the check.
set allowed [env_list CHANNEL_ALLOWED]
set kept {}
set apart [dict create]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel name width x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set line [format "%-40s %-24s %-32s %s" [$inst getName] [$master getName] $name [box_text $box]]
      set kind ""
      foreach {pattern label} {TAPCELL* tap FILLER* fill DECAP* decap} {
        if {[string match $pattern [$master getName]]} {
          set kind $label
        }
      }
      if {$kind ne ""} {
        dict lappend apart $kind $line
      } else {
        set match 0
        foreach pattern $allowed {
          if {[string match $pattern [$inst getName]] && [string match BUF* [$master getName]]} {
            set match 1
          }
        }
        if {$match && [feeds_tiles_only $inst]} {
          lappend kept $line
        } else {
          lappend intruders $line
        }
      }
      break
    }
  }
}
check [expr {[llength $intruders] == 0}] channel_cells \
  "[llength $intruders] cells in channels beyond the spine buffers ([join $allowed {, }])"
if {[env_value CHANNEL_SPINE_MIN ""] ne ""} {
  check [expr {[llength $kept] >= $::env(CHANNEL_SPINE_MIN)}] spine_buffers \
    "[llength $kept] spine buffers in the channels, each feeding only the spine and tile clocks, at least $::env(CHANNEL_SPINE_MIN) wanted"
} else {
  lappend results [format "%-4s %-22s %d spine buffers in the channels" INFO spine_buffers [llength $kept]]
}
foreach kind {tap fill decap} {
  lappend results [format "%-4s %-22s %d %s cells in channels" INFO channel_$kind \
    [expr {[dict exists $apart $kind] ? [llength [dict get $apart $kind]] : 0}] $kind]
}

# VERDICT
set report [file join $::env(CHANNEL_REPORT_DIR) check_channels.txt]
file mkdir $::env(CHANNEL_REPORT_DIR)
set handle [open $report w]
puts $handle [join $results \n]
puts $handle "\nspine buffers in channels"
puts $handle [join $kept \n]
puts $handle "\nother cells in channels"
puts $handle [join $intruders \n]
dict for {kind lines} $apart {
  puts $handle "\n$kind cells in channels"
  puts $handle [join $lines \n]
}
close $handle
puts [join $results \n]
foreach line [lrange $intruders 0 19] {
  puts "FAIL channel_cell $line"
}
if {[llength [lsearch -all $results FAIL*]]} {
  puts "check_channels: FAIL ([llength [lsearch -all $results FAIL*]] items), see $report"
  exit 1
}
puts "check_channels: PASS, see $report"
