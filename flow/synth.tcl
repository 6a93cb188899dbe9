yosys -import

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
file mkdir $out/reports

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

# LIBRARIES
# Kit cells and macros are read as black boxes, so that instances of them in
# the RTL (clock gates, SRAMs, hardened blocks) resolve.
foreach lib [concat $::env(LIBS_SS) [env_list MACRO_LIBS_SS]] {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $level]
foreach parameter [split [env_list PARAMS] ,] {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# KEPT REGISTERS
# A register that the RTL marks keep (the reset copy beside each tile) is
# not merged with its equal neighbours.
yosys proc
select -set kept w:* a:keep %i %ci1 t:\$*dff* %i
setattr -set keep 1 @kept

# GENERIC SYNTHESIS
# Adders take the Kogge-Stone carry tree, the shallowest that Yosys offers.
synth -top $level -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# REGISTER NAMES
# Each flop takes the name of the bit that it drives, which keeps the RTL
# register names through mapping for the equivalence checks.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the
# floorplan stage and the RTL alone.
set dont_use {}
foreach pattern [concat $::env(DONT_USE) DFFHQx4* SDF* ICG*] {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB_SS) {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints $out/reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

set liberty {}
foreach lib $::env(LIBS_SS) {
  lappend liberty -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) -constr $constraints {*}$liberty {*}$dont_use

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
check -assert -mapped

# REPORTS
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty

proc count {selection} {
  set text [tee -q -s result.string select -count $selection]
  regexp {(\d+) objects} $text -> number
  return $number
}

set cells [count t:*_ASAP7_75t_*]
set flops [count t:DFF*_ASAP7_75t_*]
set gates [count t:ICG*_ASAP7_75t_*]
set handle [open $out/reports/synth_cells.txt w]
puts $handle [format "%-12s %7d" cells $cells]
puts $handle [format "%-12s %7d" flops $flops]
puts $handle [format "%-12s %7d" clock_gates $gates]
puts $handle [format "%-12s %7d" logic [expr {$cells - $flops - $gates}]]
foreach flavour {R L SL} {
  set number [count t:*_ASAP7_75t_$flavour]
  puts $handle [format "%-12s %7d %5.1f%%" vt_$flavour $number [expr {100.0 * $number / $cells}]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
