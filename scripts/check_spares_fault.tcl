# Broken inputs for scripts/check_spares.tcl, written to FAULT_DB from
# CHECK_DB. FAULT_KIND input: the first input of the first group's NAND2
# leaves its tie for the data input of the first register that is no spare.
# FAULT_KIND channel: the first group moves, whole, into the middle of the
# channel between the two tile rows (the top only).
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
switch -- $::env(FAULT_KIND) {
  input {
    set spare [$block findInst spare_g00_nand2]
    if {$spare eq "NULL"} { error "no spare_g00_nand2" }
    set target "NULL"
    foreach inst [$block getInsts] {
      if {[string match spare_g* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
      set target [[$inst findITerm D] getNet]
      if {$target ne "NULL"} {
        puts "spare_g00_nand2/A moves onto [$target getName], the data input of [$inst getName]"
        break
      }
    }
    if {$target eq "NULL"} { error "no logic net found" }
    $spare setDoNotTouch 0
    [[$spare findITerm A] getNet] setDoNotTouch 0
    [$spare findITerm A] connect $target
  }
  channel {
    set south [[[$block findInst u_tile0] getBBox] yMax]
    set north [[[$block findInst u_tile7] getBBox] yMin]
    set west [expr {[[[$block findInst u_tile1] getBBox] xMin] + 5 * $dbu}]
    set y [expr {($south + $north) / 2}]
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match spare_g00_* [$inst getName]]} continue
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$west + $moved * 300}] $y
      incr moved
    }
    if {!$moved} { error "no group spare_g00" }
    puts "Moved $moved cells of spare_g00 into the channel between the tile rows"
  }
  default { error "unknown FAULT_KIND $::env(FAULT_KIND)" }
}
write_db $::env(FAULT_DB)
