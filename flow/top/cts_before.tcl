# CLOCK ROOT
# Timing-driven placement buffers the long clock net from the west pin before
# the tree exists, and a dont_touch mark does not stop it. Those buffers go,
# so that the tree builder starts from the pin.
set block [ord::get_db_block]
set root_buffers {}
set frontier [list [$block findNet [env_value CTS_ROOT_NET clk]]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend root_buffers [$inst getName]
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $root_buffers]} {
  puts "clock root: removing [join $root_buffers { }]"
  remove_buffers {*}$root_buffers
}

# SCAN BUFFERS
# The buffers of the tiles' scan pins were fixed through global placement,
# which would have drawn them into the channels. From here on repair may
# resize them, and the legalizer must be free to move a resized one.
foreach inst [$block getInsts] {
  if {[string match scanbuf_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# MACRO CLOCK PINS
# Listed macros leave the clock net while the tree is built, because the tree
# builder would put them on one macro tree with the hardened blocks and clock
# them well before the registers that they talk to.
set detached {}
foreach pattern [env_list CTS_DETACH_MASTERS] {
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [env_value CTS_ROOT_NET clk]} continue
      lappend detached [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# TIE CELLS
# Synthesis leaves one tie-low cell for the whole top, and its 203 loads
# spread across the die gave the net about 10 ns of slew. Each load gets a
# tie cell of its own beside it.
foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
  lassign $tie cell port
  foreach lib [get_libs *] {
    if {[llength [get_lib_cells -quiet [get_name $lib]/$cell]]} {
      repair_tie_fanout -separation 1 [get_name $lib]/$cell/$port
      break
    }
  }
}
