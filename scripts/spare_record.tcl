# Prints every spare cell of a database (RECORD_DB) as: name master x y
# orientation, in database units. scripts/check_spares.tcl reads the
# database in which the spares were inserted through it.
read_db $::env(RECORD_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts "spare [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
}
