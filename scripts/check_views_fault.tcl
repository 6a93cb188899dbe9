# The rising clock-to-output table of one output pin moves 50 ps later, as a
# view written from another database or corner would.
set pin $::env(FAULT_PIN)
set input [open $::env(VIEW_LIB)]
set output [open $::env(FAULT_LIB) w]
set state outside
set shifted 0
while {[gets $input line] >= 0} {
  if {[string trim $line] eq "pin(\"$pin\") \{"} {
    set state pin
  } elseif {[regexp {^\s*pin\(} $line]} {
    set state outside
  } elseif {$state eq "pin" && [regexp {^\s*cell_rise\(} $line]} {
    set state table
  } elseif {$state eq "table" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + 50.0}]}]
    set line "$head[join $values ,]$tail"
    set state outside
    incr shifted
  }
  puts $output $line
}
close $input
close $output
if {$shifted != 1} { error "no rising clock-to-output table for $pin in $::env(VIEW_LIB)" }
puts "Moved the rising clock-to-output table of $pin by 50 ps"
