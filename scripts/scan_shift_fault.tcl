# The scan enable of one flop is left open, which breaks its chain in
# shift while the stitching through SI and QN stays intact.
read_db $::env(SCAN_DB)

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
if {[llength $flops] == 0} { error "no scan flops" }
set name [lindex [lsort $flops] [expr {[llength $flops] / 2}]]
[[[ord::get_db_block] findInst $name] findITerm SE] disconnect
puts "Opened the scan enable of $name"
write_db $::env(FAULT_DB)
