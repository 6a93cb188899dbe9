# Each detached pin gets a buffer of its own beside it, fed from the input of
# the nearest leaf buffer of the free branch (never one behind a clock gate),
# so that the macro is clocked with that leaf's registers.
proc free_leaf_buffers {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set upstream [[$inst findITerm A] getNet]
    while {$upstream ne "NULL" && [$upstream getName] ne $root} {
      set driver ""
      foreach term [$upstream getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set upstream NULL
        break
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
    }
    if {$upstream ne "NULL"} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set used {}
foreach entry $detached {
  lassign $entry iterm root
  set leaves [free_leaf_buffers $root]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    if {$leaf in $used} continue
    lassign [$leaf getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no free leaf of $root for [[$iterm getInst] getName]"
  }
  lappend used $best
  set name [string map {/ _ . _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "macro clock: [[$iterm getInst] getName] beside [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

