# RETURN BUS
# The second stage of the return bus feeds the first stage of post and the
# read address and enable of the four screen SRAMs, so the plan puts it at
# the input of post (plan, section Return bus). Left free, the placer put it
# within 10 um of the first stage in the west column (x 35.5 to 39.1 um in
# top_route_11), which leaves that stage without its purpose. Its flops and
# clock gate are fixed in the strip between the SRAM band and row 1, over the
# gap between the two screen pairs, one cell width apart. The placer's
# regions could not serve: it diverged on one (GPL-0304).
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_ROW_HALO)]

proc instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# BOX
set band_top 0
foreach inst [instances u_*.u_ram] {
  set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
}
set box_bottom [expr {$band_top + $halo}]
set box_top [expr {[[[lindex [instances u_tile0] 0] getBBox] yMin] - $halo}]
set box_west 0
foreach inst [instances u_scr_p*.u_ram] {
  set box_west [expr {max($box_west, [[$inst getBBox] xMax] + $halo)}]
}
set box_east [[$block getDieArea] xMax]
foreach inst [instances u_scr_q*.u_ram] {
  set box_east [expr {min($box_east, [[$inst getBBox] xMin] - $halo)}]
}

# PLACEMENT
# Row by row from the south-west corner, clear of the well ties.
set cells [concat [instances ret_post_*] [instances u_ret_post_gate*]]
set next 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $box_bottom || [$row_box yMax] > $box_top} continue
  if {[$row_box xMin] > $box_west || [$row_box xMax] < $box_east} continue
  set site [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst isPlaced] && [$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin] &&
        [$inst_box xMax] > $box_west && [$inst_box xMin] < $box_east} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  set x [expr {[$row_box xMin] + (($box_west - [$row_box xMin] + $site - 1) / $site) * $site}]
  while {$next < [llength $cells]} {
    set inst [lindex $cells $next]
    set width [[$inst getMaster] getWidth]
    set clear 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {[$row_box xMin] + (([lindex $span 1] - [$row_box xMin] + $site - 1) / $site) * $site}]
        set clear 0
        break
      }
    }
    if {!$clear} continue
    if {$x + $width > $box_east} break
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + 2 * $width}]
    incr next
  }
}
if {$next < [llength $cells]} {
  error "return bus: only $next of [llength $cells] cells fit in the strip"
}
puts [format "return bus: %d cells of the second stage fixed in (%.2f %.2f) to (%.2f %.2f) um" \
  [llength $cells] [ord::dbu_to_microns $box_west] [ord::dbu_to_microns $box_bottom] \
  [ord::dbu_to_microns $box_east] [ord::dbu_to_microns $box_top]]
