read_db $::env(IMAGE_DB)

# The supply mesh covers everything else, so this session drops its wires
# before drawing. The database on disk is not written.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
