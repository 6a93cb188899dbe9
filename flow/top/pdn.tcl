# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the top's own cells, M5 and M6 straps cover every
# area where they sit, and M7 lifts the straps to the M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck wants 45, so the cuts
# are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire check, so the cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRIDS
# M7 straps land on the tile's M6 supply pins and rise to the M8 mesh. The
# rotated row has its own grid that starts with the other net, so both rows
# see the same strap order in the tile's own frame.
foreach {orient first} {R0 POWER R180 GROUND} {
  define_pdn_grid -macro -name tile_[string tolower $orient] -cells idg_tile -orient $orient \
    -voltage_domains CORE -halo {1.2 1.2 1.2 1.2}
  add_pdn_stripe -grid tile_[string tolower $orient] -layer M7 -width 0.544 -spacing 0.224 \
    -pitch 10.8 -offset 1.0 -starts_with $first
  add_pdn_connect -grid tile_[string tolower $orient] -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid tile_[string tolower $orient] -layers {M7 M8}
}

# SRAM GRIDS
# M5 straps cross every M4 supply pin of the macro and join the core M6.
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram7_64x256} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
