LEVELS += idg_top

idg_top_RTL := rtl/clock_gate.sv rtl/clock_div.sv rtl/sync_reset.sv \
  rtl/sram_256x128.sv rtl/sram_64x256.sv rtl/axil_regs.sv rtl/vis_in.sv \
  rtl/scr_in.sv rtl/feeder.sv rtl/post.sv rtl/drain.sv rtl/idg_top.sv
idg_top_SDC := constraints/idg_top.func.sdc
idg_top_SCRIPTS := flow/top/floorplan.tcl flow/top/channels.tcl flow/top/pins.tcl flow/top/pdn.tcl

# MACROS
# The tile enters as its placed abstract and one timing view a corner. The
# SRAM views are typical only and serve both corners.
# The top follows the content of the tile's views, not their dates, so that
# views written again from an unchanged tile rebuild nothing.
idg_top_TILE_VIEWS := $(BUILD)/idg_tile/idg_tile.lef $(BUILD)/idg_tile/idg_tile_ss.lib \
  $(BUILD)/idg_tile/idg_tile_tt.lib $(BUILD)/idg_tile/idg_tile_ff.lib
idg_top_DEPENDS := $(BUILD)/idg_tile/views.sha256

$(BUILD)/idg_tile/views.sha256: $(idg_top_TILE_VIEWS) FORCE
	@sha256sum $(idg_top_TILE_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
idg_top_SRAM_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_64x256.lef
idg_top_SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib
idg_top_MACROS := MACRO_LEFS="$(idg_top_SRAM_LEFS) $(BUILD)/idg_tile/idg_tile.lef" \
  MACRO_LIBS_SS="$(idg_top_SRAM_LIBS) $(BUILD)/idg_tile/idg_tile_ss.lib" \
  MACRO_LIBS_FF="$(idg_top_SRAM_LIBS) $(BUILD)/idg_tile/idg_tile_ff.lib" \
  MACRO_LIBS_TT="$(idg_top_SRAM_LIBS) $(BUILD)/idg_tile/idg_tile_tt.lib"

# SYNTHESIS
# The tile is a black box from its timing view.
idg_top_SYNTH := ABC_DELAY_PS=500 DRIVER_CELL=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.9 \
  MACRO_LIBS_SS="$(idg_top_SRAM_LIBS) $(BUILD)/idg_tile/idg_tile_ss.lib"
$(BUILD)/idg_top/1_synth.v: $(BUILD)/idg_tile/views.sha256

# LAYOUT
# Chains 0 to 15 belong to the tiles, so the top stitches its own flops
# into chains 16 to 19.
# Hard blockages close the channels between the tiles, so a repeater placed
# over a tile can lie about 110 um from a free site in x (the west column)
# and 75 um in y (the strip below row 1). Legalization moved one cell 89 um
# in the first placement with closed channels.
idg_top_LAYOUT := $(idg_top_MACROS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLOCK_LAYER=M4 \
  FREE_PORTS=scan_en SCAN_ENABLE=scan_en SCAN_CHAINS=4 SCAN_FIRST_CHAIN=16 LEGALIZE_REACH_UM="200 120" \
  CHANNEL_BUFFER=BUFx4_ASAP7_75t_L CHANNEL_REPEATER=BUFx8_ASAP7_75t_L

# FLOORPLAN
idg_top_FLOORPLAN := FLOORPLAN_TCL=flow/top/floorplan.tcl KEEPOUT_TCL=flow/top/channels.tcl \
  PINS_TCL=flow/top/pins.tcl PDN_TCL=flow/top/pdn.tcl

# GLOBAL PLACEMENT
# The top's cells fill a small part of the free area. A density of 0.6
# keeps each unit packed beside the SRAMs and tile pins that it serves.
idg_top_GLOBAL_PLACE := PLACE_DENSITY=0.60 SCAN_STRIP_WIDTH=5

# PLACEMENT
# The U-turn between u_tile3 and u_tile4 spans up to two tile heights and
# the return bus from u_tile7 to post about 400 um. A 100 um limit gives both
# repeaters, because unbuffered U-turn bits reach the tile inputs with about
# 210 ps of slew. The resizer warns that repeaters this close cost delay,
# which both paths can spare.
idg_top_PLACE := SETUP_MARGIN=20 MAX_WIRE_LENGTH=100

# VIEWS
idg_top_VIEW_SOURCE := 6_final.odb
idg_top_VIEW := VIEW_CLOCK=propagated VIEW_SPEF=$(BUILD)/idg_top/6_final.spef
idg_top_VIEW_SDC := constraints/idg_top.func.sdc

# LONG WIRES
.PHONY: idg_top-wires
idg_top-wires: $(BUILD)/idg_top/3_place.odb
	$(call run,idg_top,long_wires,$(idg_top_LAYOUT_ENV) CHECK_DB=$<,$(OPENROAD) -exit -no_init flow/top/long_wires.tcl)

# CLOCK TREE
# The SRAM and tile clock pins wait outside the tree. Afterwards the SRAMs join
# the register tree beside them, and the tiles hang on a spine of their own
# along the channel between the rows, balanced to the registers through the
# tile's insertion delay. The tree builder clusters sinks only on large nets,
# so the leaves are regrouped within 30 um after the tree is built.
idg_top_CTS_SCRIPTS := flow/top/cts_before.tcl flow/top/cts_after.tcl flow/top/channels.tcl
idg_top_CTS := CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
  CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" SETUP_MARGIN=20 HOLD_MARGIN=10 \
  CTS_DETACH_MASTERS="fakeram* idg_tile" CTS_SPINE_MASTERS=idg_tile \
  CTS_PRE_TCL=flow/top/cts_before.tcl CTS_POST_TCL=flow/top/cts_after.tcl \
  CTS_ARGS="-sink_clustering_max_diameter 30"

# ROUTING
# The SRAMs have no layout of their own in the kit, so their cells stay
# empty in the GDS.
# The first routed top was still at 2,741 router violations after ten
# iterations and 70 minutes, falling by a few a pass, so the router stops
# after sixteen and leaves what remains to the report.
# The east tiles' scan outputs run about 400 um to the west edge. The global
# router laid them on M2 and M3, 41 to 55 ps a 60 um stage, and they missed
# setup by 49 ps. Resistance-aware layer assignment of the 2% most critical
# nets lifts them to M6 and M7 (+17 ps on the placed top of top_place_10).
idg_top_ROUTE := LAYER_ADJUSTMENT=0.25 SETUP_MARGIN=10 HOLD_MARGIN=5 ROUTE_END_ITERATION=16 \
  GRT_ARGS="-resistance_aware -critical_nets_percentage 2"

# ECO
# The routed database keeps a few picoseconds for the wires that the second
# route lays again, and the swap round that follows keeps one or two for the
# difference between extractions. The second route of top_route_5 took 8
# endpoints at FF from +3.0 to -5.4 ps. A margin of 10 ps in every session
# (top_route_6) added 325 hold cells in func and left setup at -32.5 ps at SS
# after the second route. Here the scan hops keep 10 ps from one more FF
# shift session, and the rest 3 ps. With the channels closed, shift-mode hold
# still stood at +3.5 ps before that session, which added 171 cells
# (top_route_10). That session once covered every endpoint of the shift
# mode, and in top_route_12 it buffered the input stem of s_vis_tdata[2]
# after the SS setup session, which left u_vis_in.header_error at -6.4 ps
# in sign-off; constraints/idg_top.scan_hops.sdc now limits it to the hops.
# Slew is repaired with 10% to spare before the second
# route. The load-group repeaters of flow/eco_split.tcl served a scan-enable
# group of post in the spine channel, and with post out of the channel they
# found no net, so the top no longer runs them.
idg_top_ECO := SETUP_MARGIN=5 HOLD_MARGIN=3 SWAP_SETUP_MARGIN=2 SWAP_HOLD_MARGIN=1 ECO_SLEW_MARGIN=10
idg_top_ECO_SCAN_HOLD_MARGIN := 10
# The tiles' scan buffers drive plain wires of up to about 140 um (31 fF) that
# climb the channels between the tiles on M3; flat timing at SS missed a scan
# input of u_tile2 by 4.2 ps behind a BUFx4 (top_route_14). Each one weaker
# than a BUFx12f is resized to it before the second route.
idg_top_ECO_SCAN_BUFFER := BUFx12f_ASAP7_75t_L
idg_top_GDS_FILES := $(BUILD)/idg_tile/6_final.gds
idg_top_GDS_EMPTY := fakeram.*
idg_top_MACRO_LEF_FILES := $(idg_top_SRAM_LEFS) $(BUILD)/idg_tile/idg_tile.lef

# PICTURE
idg_top_IMAGE_RESOLUTION := 0.5

# FLOORPLAN CHECK
# Row 2 is turned by 180 degrees. Each SRAM pair faces its shared pin channel,
# so the west one of a pair is mirrored.
idg_top_CHECK := PIN_SIDES="south=s_vis_*,s_scr_*,m_sg_* west=*" \
  PIN_LAYERS="south=M5 west=M4" PIN_ORDER=s_vis,s_scr,m_sg SUPPLY_PIN_LAYER=M9 MACRO_HALO=2 \
  MACRO_ORIENTATIONS="u_tile0=R0 u_tile1=R0 u_tile2=R0 u_tile3=R0 u_tile4=R180 u_tile5=R180 u_tile6=R180 u_tile7=R180 u_nterm.*=MY u_vis0.*=MY u_scr_p0.*=MY u_scr_q0.*=MY u_acc0.*=MY u_*=R0"
