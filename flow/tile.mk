LEVELS += idg_tile

idg_tile_RTL := rtl/clock_gate.sv rtl/idg_lane.sv rtl/idg_tile.sv
idg_tile_SDC := constraints/idg_tile.func.sdc
idg_tile_SCRIPTS := flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl

# SYNTHESIS
# ABC sees neither clock-to-output, setup, uncertainty, derates nor wires, so
# its target is the 889 ps period less about 390 ps for those.
idg_tile_SYNTH := PARAMS=LANES=2 ABC_DELAY_PS=500 \
  DRIVER_CELL=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.9

# LAYOUT
idg_tile_LAYOUT := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLOCK_LAYER=M4 \
  SUPPLY_PIN_LAYER=M6 FREE_PORTS=scan_en SCAN_ENABLE=scan_en SCAN_CHAINS=2

# FLOORPLAN
# Pin sides and layers take the first pattern that matches, and each east pin
# sits at its west partner's offset.
idg_tile_FLOORPLAN := UTILIZATION=0.58 FLOORPLAN_TCL=flow/tile/floorplan.tcl \
  PINS_TCL=flow/tile/pins.tcl PDN_TCL=flow/tile/pdn.tcl \
  PIN_SIDES="west=fwd_in_*,ret_in_* east=fwd_out_*,ret_out_* north=*" \
  PIN_LAYERS="west=M4,M6 east=M4,M6 north=M5" PIN_PARTNERS=_in_:_out_

# GLOBAL PLACEMENT
# Scan flops, taps and timing buffers take the cells from 58% to about 68% of
# the core, so the target density sits just above that.
# With SPARES=1, spare groups stand on a grid of four by four over the core
# (doc/plan.rst, section Spare cells).
idg_tile_GLOBAL_PLACE = PLACE_DENSITY=0.70 SCAN_STRIP_WIDTH=5 $(if $(SPARES),$(SPARE_SETTINGS) SPARE_GRID="4 4")

# PLACEMENT
idg_tile_PLACE := SETUP_MARGIN=20

# VIEWS
# The abstract and the timing views come from the routed tile, timed with its
# tree propagated and its extracted parasitics.
idg_tile_VIEW_SOURCE := 6_final.odb
idg_tile_VIEW := VIEW_CLOCK=propagated VIEW_SPEF=$(BUILD)/idg_tile/6_final.spef
idg_tile_VIEW_SDC := constraints/idg_tile.func.sdc

# ROUTING
# The stock adjustment of a quarter of each layer's tracks.
idg_tile_ROUTE := LAYER_ADJUSTMENT=0.25 SETUP_MARGIN=10 HOLD_MARGIN=5

# ECO
# The routed database keeps a few picoseconds for the wires that the repair
# lays again, and the swap round that follows keeps one or two for the
# difference between extractions.
idg_tile_ECO := SETUP_MARGIN=5 HOLD_MARGIN=3 SWAP_SETUP_MARGIN=2 SWAP_HOLD_MARGIN=1
idg_tile_GDS_FILES :=
idg_tile_GDS_EMPTY :=
idg_tile_MACRO_LEF_FILES :=

# PICTURE
idg_tile_IMAGE_RESOLUTION := 0.2

# CLOCK TREE
# A BUFx12 root and BUFx4 to BUFx12 branches, with M5 wire estimates. Hold is
# repaired with 10 ps of margin here, 5 ps after global routing and 3 ps in
# the ECO, because each step's wire estimate is rougher than the next one's.
# The skew between tiles lies in the chain pins' minimum delays (-10 ps in,
# -30 ps out), not in these margins.
idg_tile_CTS := CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
  CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" SETUP_MARGIN=20 HOLD_MARGIN=10
