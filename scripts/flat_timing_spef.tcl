if {[llength $argv] < 4} {
  puts stderr "usage: tclsh scripts/flat_timing_spef.tcl OUTPUT TOP_SPEF TILE_SPEF INSTANCE..."
  exit 2
}
set instances [lassign $argv output top_file tile_file]

# READING
# Names may hold backslash escapes, so a line is split into words by hand and
# never read as a Tcl list.
proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

proc open_spef {file} {
  if {![file readable $file]} { error "cannot read $file" }
  set handle [open $file r]
  if {[string match *.gz $file]} { zlib push gunzip $handle }
  fconfigure $handle -buffersize 1048576
  return $handle
}

# Header lines, name map and ports up to the first net. Returns the header as
# a dictionary and leaves the first *D_NET line in next_line.
proc read_head {handle next_line_var} {
  upvar $next_line_var next_line
  set head [dict create lines {} map {} ports {}]
  set section header
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} continue
    set first [lindex [words $line] 0]
    switch -- $first {
      *NAME_MAP { set section map; continue }
      *PORTS { set section ports; continue }
      *POWER_NETS - *GROUND_NETS { set section supply; continue }
      *D_NET { set next_line $line; return $head }
    }
    switch -- $section {
      header {
        dict lappend head lines $line
        dict set head key $first [lrange [words $line] 1 end]
      }
      map {
        lassign [words $line] index name
        dict set head map $index $name
      }
      ports { dict lappend head ports [words $line] }
    }
  }
  set next_line ""
  return $head
}

proc expand {map token} {
  if {[string index $token 0] ne "*"} { return $token }
  set colon [string first : $token]
  if {$colon < 0} {
    set key $token
    set rest ""
  } else {
    set key [string range $token 0 $colon-1]
    set rest [string range $token $colon end]
  }
  if {![dict exists $map $key]} { error "name map has no entry $key" }
  return "[dict get $map $key]$rest"
}

# One net from its *D_NET line to *END, with every name expanded: a dict of
# name, total, conn (word lists), cap and res (node and value lists, without
# their running numbers).
proc read_net {handle line map} {
  lassign [words $line] - name total
  set net [dict create name [expand $map $name] total $total conn {} cap {} res {}]
  set section conn
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} continue
    set parts [words $line]
    switch -- [lindex $parts 0] {
      *CONN { set section conn; continue }
      *CAP { set section cap; continue }
      *RES { set section res; continue }
      *INDUC { set section induc; continue }
      *END { return $net }
    }
    switch -- $section {
      conn {
        lset parts 1 [expand $map [lindex $parts 1]]
        dict lappend net conn $parts
      }
      cap - res {
        set nodes {}
        foreach node [lrange $parts 1 end-1] { lappend nodes [expand $map $node] }
        dict lappend net $section [concat $nodes [lindex $parts end]]
      }
    }
  }
  error "net [dict get $net name] has no *END"
}

proc next_net {handle} {
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match {\*D_NET *} $line]} { return $line }
  }
  return ""
}

# Highest integer node index of the net's own nodes.
proc highest_node {net} {
  set name [dict get $net name]
  set highest 0
  foreach entry [concat [dict get $net cap] [dict get $net res]] {
    foreach node [lrange $entry 0 end-1] {
      set colon [string last : $node]
      if {$colon < 0} continue
      set index [string range $node $colon+1 end]
      if {[string range $node 0 $colon-1] eq $name && [string is digit -strict $index]} {
        set highest [expr {max($highest, $index)}]
      }
    }
  }
  return $highest
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# WRITING
proc write_net {out name total conn cap res} {
  puts $out "*D_NET $name $total"
  puts $out "*CONN"
  foreach entry $conn { puts $out [join $entry " "] }
  foreach {section entries} [list *CAP $cap *RES $res] {
    if {![llength $entries]} continue
    puts $out $section
    set number 0
    foreach entry $entries { puts $out "[incr number] [join $entry " "]" }
  }
  puts $out "*END\n"
}

# NODE NAMES
# A tile node goes under its instance, or onto the top net that its tile net
# is joined to.
proc tile_node {instance node} {
  set colon [string last : $node]
  if {$colon < 0} {
    return $::junction($instance,[plain $node])
  }
  set prefix [string range $node 0 $colon-1]
  if {[info exists ::target($instance,$prefix)]} {
    set index [string range $node $colon+1 end]
    if {[string is digit -strict $index]} {
      return "$::target($instance,$prefix):[expr {$index + $::offset($instance,$prefix)}]"
    }
  }
  return "$instance/$node"
}

proc top_node {node} {
  set colon [string last : $node]
  if {$colon > 0 && [info exists ::is_tile([string range $node 0 $colon-1])]} {
    set key [string range $node 0 $colon-1],[plain [string range $node $colon+1 end]]
    if {![info exists ::junction($key)]} { error "top node $node is on no tile port" }
    return $::junction($key)
  }
  return $node
}

proc map_entries {entries command} {
  set mapped {}
  foreach entry $entries {
    set nodes {}
    foreach node [lrange $entry 0 end-1] { lappend nodes [{*}$command $node] }
    lappend mapped [concat $nodes [lindex $entry end]]
  }
  return $mapped
}

# Connections of a tile section under its instance, without its ports.
proc tile_conn {instance entries} {
  set mapped {}
  foreach entry $entries {
    switch -- [lindex $entry 0] {
      *P continue
      *I - *N { lset entry 1 [tile_node $instance [lindex $entry 1]] }
    }
    lappend mapped $entry
  }
  return $mapped
}

# A fault stops the join with one line that names it.
if {[catch {
  # TILE PORT NETS
  # A tile net that reaches a port is joined to the top net on that tile pin.
  set handle [open_spef $tile_file]
  set tile_head [read_head $handle line]
  set tile_map [dict get $tile_head map]
  set tile_nets 0
  while {$line ne ""} {
    set net [read_net $handle $line $tile_map]
    incr tile_nets
    foreach entry [dict get $net conn] {
      if {[lindex $entry 0] ne "*P"} continue
      set name [dict get $net name]
      set port [plain [lindex $entry 1]]
      set port_net($port) $name
      lappend net_ports($name) $port
      set port_section($name) $net
      set highest($name) [highest_node $net]
    }
    set line [next_net $handle]
  }
  close $handle
  if {!$tile_nets} { error "$tile_file holds no net" }

  # TOP NETS ON TILE PINS
  set handle [open_spef $top_file]
  set top_head [read_head $handle line]
  set top_map [dict get $top_head map]
  foreach key {T_UNIT C_UNIT R_UNIT DIVIDER DELIMITER BUS_DELIMITER} {
    set top_value [expr {[dict exists $top_head key *$key] ? [dict get $top_head key *$key] : ""}]
    set tile_value [expr {[dict exists $tile_head key *$key] ? [dict get $tile_head key *$key] : ""}]
    if {$top_value ne $tile_value} { error "*$key differs: top '$top_value', tile '$tile_value'" }
  }
  if {[dict get $top_head key *DIVIDER] ne "/" || [dict get $top_head key *DELIMITER] ne ":"} {
    error "expected the divider / and the delimiter :"
  }
  foreach instance $instances { set is_tile($instance) 1 }

  set top_nets {}
  while {$line ne ""} {
    set net [read_net $handle $line $top_map]
    set name [dict get $net name]
    foreach entry [dict get $net conn] {
      if {[lindex $entry 0] ne "*I"} continue
      set pin [lindex $entry 1]
      set colon [string last : $pin]
      set instance [string range $pin 0 $colon-1]
      if {![info exists is_tile($instance)]} continue
      set port [plain [string range $pin $colon+1 end]]
      if {![info exists port_net($port)]} { error "tile SPEF has no port $port for $pin on top net $name" }
      if {![dict exists $top_nets $name]} {
        dict set top_nets $name [highest_node $net]
      }
      lappend tile_pins($name) $instance $port
    }
    set line [next_net $handle]
  }
  close $handle

  # JOINS
  # Each tile net section keeps its node numbers with an offset above those of
  # the top net, and each tile pin becomes one shared internal node.
  dict for {name top_highest} $top_nets {
    set next [expr {$top_highest + 1}]
    foreach {instance port} $tile_pins($name) {
      set section $port_net($port)
      if {[info exists target($instance,$section)]} {
        if {$target($instance,$section) ne $name} {
          error "$instance/$section joins top nets $target($instance,$section) and $name"
        }
      } else {
        set target($instance,$section) $name
        set offset($instance,$section) $next
        incr next [expr {$highest($section) + 1}]
        lappend joined($name) $instance $section
      }
      set junction($instance,$port) "$name:$next"
      incr next
    }
  }

  foreach instance $instances {
    if {![llength [array names target $instance,*]]} { error "top SPEF connects nothing to $instance" }
  }

  # A tile port that no top net reaches keeps an internal node of its own.
  foreach instance $instances {
    foreach section [array names net_ports] {
      set extra [expr {$highest($section) + 1}]
      foreach port $net_ports($section) {
        if {![info exists junction($instance,$port)]} {
          set junction($instance,$port) "$instance/$section:$extra"
        }
        incr extra
      }
    }
  }

  # OUTPUT
  set out [open $output.part w]
  fconfigure $out -buffersize 1048576
  foreach line [dict get $top_head lines] { puts $out $line }
  puts $out "\n*PORTS"
  foreach entry [dict get $top_head ports] {
    lset entry 0 [expand $top_map [lindex $entry 0]]
    puts $out [join $entry " "]
  }
  puts $out ""

  set handle [open_spef $top_file]
  read_head $handle line
  set written 0
  while {$line ne ""} {
    set net [read_net $handle $line $top_map]
    set name [dict get $net name]
    set total [dict get $net total]
    set conn {}
    foreach entry [dict get $net conn] {
      if {[lindex $entry 0] eq "*I" && [top_node [lindex $entry 1]] ne [lindex $entry 1]} continue
      lappend conn $entry
    }
    set cap [map_entries [dict get $net cap] top_node]
    set res [map_entries [dict get $net res] top_node]
    if {[info exists joined($name)]} {
      foreach {instance section} $joined($name) {
        set part $port_section($section)
        set total [format %.9g [expr {$total + [dict get $part total]}]]
        lappend conn {*}[tile_conn $instance [dict get $part conn]]
        lappend cap {*}[map_entries [dict get $part cap] [list tile_node $instance]]
        lappend res {*}[map_entries [dict get $part res] [list tile_node $instance]]
      }
    }
    write_net $out $name $total $conn $cap $res
    incr written
    set line [next_net $handle]
  }
  close $handle
  set top_written $written

  foreach instance $instances {
    set handle [open_spef $tile_file]
    read_head $handle line
    while {$line ne ""} {
      set net [read_net $handle $line $tile_map]
      set name [dict get $net name]
      if {![info exists target($instance,$name)]} {
        write_net $out "$instance/$name" [dict get $net total] \
          [tile_conn $instance [dict get $net conn]] \
          [map_entries [dict get $net cap] [list tile_node $instance]] \
          [map_entries [dict get $net res] [list tile_node $instance]]
        incr written
      }
      set line [next_net $handle]
    }
    close $handle
  }
  close $out
  file rename -force $output.part $output

  puts "top nets $top_written, tile nets $tile_nets in [llength $instances] instances,\
    [dict size $top_nets] top nets joined to tile ports, $written nets written to $output"
} message]} {
  puts stderr "FAIL spef: $message"
  exit 1
}
