# Every regular Vt cell becomes its super-low Vt twin, which takes the
# level far over the SLVT limit.
read_db $::env(CHECK_DB)

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_R$} $name -> cell]} continue
  set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
if {$swapped == 0} { error "no regular Vt cell to swap" }
puts "Swapped $swapped cells to SLVT"
write_db $::env(FAULT_DB)
