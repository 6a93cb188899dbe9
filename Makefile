SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
.DEFAULT_GOAL := all

THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
CHECK_STAGE ?= 3_1_place_gp

# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Low Vt comes first, so flops, ties and port buffers are LVT. Regular and
# super-low Vt are there for ABC and the resizer.
VT_FLAVOURS := L R SL
PRIMARY_VT := L

cell_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIBS_SS := $(strip $(call cell_libs,SS))
export LIBS_FF := $(strip $(call cell_libs,FF))
export LIBS_TT := $(strip $(call cell_libs,TT))
export FLOP_LIB_SS := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)VT_SS_nldm_220123.lib
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
export TIEHI_CELL := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIELO_CELL := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export BUFFER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y
export INVERTER_CELL := INVx2_ASAP7_75t_$(PRIMARY_VT) A Y
export TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export TAP_DISTANCE := 25
export PLACE_SITE := asap7sc7p5t
export MACRO_ROW_HALO := 2
export THREADS

# Fill in each Vt, because a gap takes the implant of its neighbours, and the streams and technology file for the GDS.
FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# SPARE CELLS
# The mix of one spare group, in placing order (doc/plan.rst, section Spare
# cells): inverters and buffers in two drives, the two-input gates, the
# and-or-invert and or-and-invert gates, XOR and XNOR, AO22 as the 2:1 mux
# (the kit has no mux cell), two scan flops like the design's own and a tie
# cell of each kind, all in low Vt; and the tie cell that holds every spare
# input. Each level gives the places. The spare groups are built only with
# SPARES=1: release 1.2 carries none (README, section Releases).
SPARES ?=
SPARE_CELLS := $(foreach cell,inv_a:INVx2 inv_b:INVx4 buf_a:BUFx2 buf_b:BUFx4 nand2:NAND2x1 \
  nor2:NOR2x1 and2:AND2x2 or2:OR2x2 aoi21:AOI21x1 oai21:OAI21x1 aoi22:AOI22x1 oai22:OAI22x1 \
  xor2:XOR2x1 xnor2:XNOR2x1 mux2:AO22x1 flop_a:SDFHx1 flop_b:SDFHx1 tiehi:TIEHIx1 tielo:TIELOx1,$(cell)_ASAP7_75t_L)
SPARE_SETTINGS = $(if $(SPARES),SPARE_CELLS="$(SPARE_CELLS)" SPARE_HOLD=TIELOx1_ASAP7_75t_L SPARE_ROWS=4)

PLATFORM_SETTINGS := $(VT_FLAVOURS) $(LIBS_SS) $(LIBS_FF) $(LIBS_TT) $(CELL_LEFS) $(DONT_USE) $(TAP_CELL) $(TAP_DISTANCE) $(MACRO_ROW_HALO)

# LEVELS
# Each level file adds its name to LEVELS and sets NAME_RTL, NAME_SCRIPTS,
# NAME_SDC, NAME_DEPENDS (files that the floorplan needs, such as views of
# hardened blocks), NAME_VIEW_SOURCE, NAME_VIEW_SDC and the settings of each
# stage (NAME_SYNTH, NAME_LAYOUT, NAME_FLOORPLAN, NAME_GLOBAL_PLACE,
# NAME_PLACE, NAME_CTS, NAME_ROUTE) as VARIABLE=value words, and may list
# hook scripts of its clock tree stage in NAME_CTS_SCRIPTS. NAME_LAYOUT holds what every layout
# stage reads.
LEVELS :=
include flow/tile.mk
-include flow/top.mk

# RUNS
# $(call run,LEVEL,STEP,SETTINGS,COMMAND) runs one tool with the settings in
# its environment, keeps its log and adds its run time to logs/times.txt.
define run
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@echo "[$(1)] $(2)"
@start=$$(date +%s); \
if ! env LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(3) $(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
  tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; \
fi; \
echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/times.txt
endef

# SCENE REPAIR
# $(call repair,LEVEL,STAGE,DATABASE,PARASITICS,SETTINGS) repairs the database
# in place, one session for each corner and mode that sign-off times. The
# fast scenes come first, and the slow functional one last, since only it sees
# the setup that their hold buffers may cost.
REPAIR_SCENES := ff:func:hold ff:shift:hold tt:func:hold tt:shift:hold ss:shift:hold ss:func:setup+hold

# The ECO's last round swaps Vt flavours only, so that it needs no routing.
REPAIR_SWAP_SCENES := ss:func:slew+setup ff:func:slew+hold ff:shift:hold tt:func:slew+hold tt:shift:hold \
  ss:shift:hold ss:func:hold

define repair
$(foreach scene,$(REPAIR_SCENES),
	$$(call run,$(1),$(2)_$(subst +,_,$(subst :,_,$(scene))),$(5) REPAIR_DB=$(3) REPAIR_SCENE=$(scene) REPAIR_PARASITICS=$(4) REPAIR_LABEL=$(2)_$(subst +,_,$(subst :,_,$(scene))),$(OPENROAD) -exit -no_init flow/repair.tcl))
endef

define swap
$(foreach scene,$(REPAIR_SWAP_SCENES),
	$$(call run,$(1),$(2)_$(subst +,_,$(subst :,_,$(scene))),$(4) REPAIR_DB=$(3) REPAIR_SCENE=$(scene) REPAIR_LABEL=$(2)_$(subst +,_,$(subst :,_,$(scene))),$(OPENROAD) -exit -no_init flow/eco_swap.tcl))
endef

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change. Stages depend on stamps, never on the sources' dates, because a new
# checkout gives every source a new date while build/ is kept.
define stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# STAGES
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SYNTH_ENV = $$($(1)_SYNTH) RTL_FILES="$$($(1)_RTL)"
$(1)_LAYOUT_ENV = $$($(1)_LAYOUT) SDC_FILE=$$($(1)_SDC)
$(1)_STAMP_SETTINGS = $(PLATFORM_SETTINGS) $$($(1)_LAYOUT_ENV)
$(1)_MODE_SDCS = constraints/$(1).func.sdc constraints/$(1).shift.sdc

$$(eval $$(call stamp,$(BUILD)/$(1)/1_synth.stamp,flow/synth.tcl $$($(1)_RTL),$$($(1)_SYNTH_ENV) $(PLATFORM_SETTINGS)))
$$(eval $$(call stamp,$(BUILD)/$(1)/2_floorplan.stamp,flow/common.tcl flow/floorplan.tcl flow/scan.tcl $$($(1)_SCRIPTS),$$($(1)_STAMP_SETTINGS) $$($(1)_FLOORPLAN)))
$$(eval $$(call stamp,$(BUILD)/$(1)/3_1_place_gp.stamp,flow/common.tcl flow/global_place.tcl flow/scan.tcl $$($(1)_SDC),$$($(1)_STAMP_SETTINGS) $$($(1)_GLOBAL_PLACE)))
$$(eval $$(call stamp,$(BUILD)/$(1)/3_place.stamp,flow/common.tcl flow/place.tcl $$($(1)_SDC),$$($(1)_STAMP_SETTINGS) $$($(1)_PLACE)))
$$(eval $$(call stamp,$(BUILD)/$(1)/4_cts.stamp,flow/common.tcl flow/cts.tcl flow/repair.tcl $$($(1)_MODE_SDCS) $$($(1)_CTS_SCRIPTS),$$($(1)_STAMP_SETTINGS) $$($(1)_CTS)))
$$(eval $$(call stamp,$(BUILD)/$(1)/5_1_grt.stamp,flow/common.tcl flow/global_route.tcl flow/repair.tcl $$($(1)_MODE_SDCS),$$($(1)_STAMP_SETTINGS) $$($(1)_ROUTE)))
$$(eval $$(call stamp,$(BUILD)/$(1)/5_2_route.stamp,flow/common.tcl flow/detail_route.tcl,$$($(1)_STAMP_SETTINGS) $$($(1)_ROUTE)))
$$(eval $$(call stamp,$(BUILD)/$(1)/5_3_eco.stamp,flow/common.tcl flow/repair.tcl flow/eco_route.tcl flow/eco_swap.tcl flow/extract.tcl $$(if $$($(1)_ECO_SPLIT),flow/eco_split.tcl) $$(if $$($(1)_ECO_SCAN_HOLD_MARGIN),constraints/$(1).scan_hops.sdc) $$(if $$($(1)_ECO_SCAN_BUFFER),flow/top/eco_scan_buffers.tcl) $$(if $$($(1)_ECO_SRAM_HOLD_MARGIN),flow/top/eco_sram_hold.tcl constraints/$(1).sram_inputs.sdc) $$($(1)_MODE_SDCS),$$($(1)_STAMP_SETTINGS) $$($(1)_ROUTE) $$($(1)_ECO) $$($(1)_ECO_SCAN_HOLD_MARGIN) $$($(1)_ECO_SCAN_BUFFER) $$($(1)_ECO_SRAM_HOLD_MARGIN) $$($(1)_ECO_SRAM_HOLD_BUFFER) $(REPAIR_SCENES) $(REPAIR_SWAP_SCENES)))
$$(eval $$(call stamp,$(BUILD)/$(1)/6_final.stamp,flow/common.tcl flow/final.tcl $$($(1)_SDC),$$($(1)_STAMP_SETTINGS) $(FILL_CELLS)))
$$(eval $$(call stamp,$(BUILD)/$(1)/gds.stamp,flow/gds.py,$(CELL_GDS) $$($(1)_GDS_FILES) $(KLAYOUT_TECH)))
$$(eval $$(call stamp,$(BUILD)/$(1)/views.stamp,flow/common.tcl flow/views.tcl $$($(1)_VIEW_SDC),$$($(1)_STAMP_SETTINGS) $$($(1)_VIEW_SOURCE) $$($(1)_VIEW)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	$$(call run,$(1),1_synth,$$($(1)_SYNTH_ENV),$(YOSYS) -c flow/synth.tcl)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/2_floorplan.stamp $$($(1)_DEPENDS)
	$$(call run,$(1),2_floorplan,$$($(1)_LAYOUT_ENV) $$($(1)_FLOORPLAN),$(OPENROAD) -exit -no_init flow/floorplan.tcl)

$(BUILD)/$(1)/3_1_place_gp.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/3_1_place_gp.stamp
	$$(call run,$(1),3_1_place_gp,$$($(1)_LAYOUT_ENV) $$($(1)_GLOBAL_PLACE),$(OPENROAD) -exit -no_init flow/global_place.tcl)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_1_place_gp.odb $(BUILD)/$(1)/3_place.stamp
	$$(call run,$(1),3_place,$$($(1)_LAYOUT_ENV) $$($(1)_PLACE),$(OPENROAD) -exit -no_init flow/place.tcl)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/4_cts.stamp
	$$(call run,$(1),4_cts,$$($(1)_LAYOUT_ENV) $$($(1)_CTS),$(OPENROAD) -exit -no_init flow/cts.tcl)
	$(call repair,$(1),4_cts,$(BUILD)/$(1)/4_cts.odb,placement,$$($(1)_LAYOUT_ENV) $$($(1)_CTS))

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/5_1_grt.stamp
	$$(call run,$(1),5_1_grt,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE),$(OPENROAD) -exit -no_init flow/global_route.tcl)
	$(call repair,$(1),5_1_grt,$(BUILD)/$(1)/5_1_grt.odb,global_routing,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE))

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_1_grt.odb $(BUILD)/$(1)/5_2_route.stamp
	$$(call run,$(1),5_2_route,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE),$(OPENROAD) -exit -no_init flow/detail_route.tcl)

# ECO
# The routed database is timed with its own extracted wires, one corner and
# mode a session, and what is left is repaired and routed again. Routing
# again moves every wire by a few picoseconds, so a last round mends what
# that left with Vt swaps alone. A level may give the scan hops a larger
# hold margin (NAME_ECO_SCAN_HOLD_MARGIN) in one more FF shift session,
# limited to the scan hops by constraints/NAME.scan_hops.sdc, resize the
# buffers of the tiles' scan pins to a stronger cell (NAME_ECO_SCAN_BUFFER,
# flow/top/eco_scan_buffers.tcl), put delay buffers at the SRAM pins that
# the stream inputs reach until they hold NAME_ECO_SRAM_HOLD_MARGIN at FF
# (flow/top/eco_sram_hold.tcl), and give far groups of loads a repeater
# of their own (NAME_ECO_SPLIT, flow/eco_split.tcl), before the second route.
$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/5_3_eco.stamp
	cp $$< $$@
	$(call repair,$(1),5_3_eco,$$@,extracted,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE) $$($(1)_ECO))
	$$(if $$($(1)_ECO_SCAN_HOLD_MARGIN),$$(call run,$(1),5_3_eco_ff_shift_hold_scan,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE) $$($(1)_ECO) REPAIR_DB=$$@ REPAIR_SCENE=ff:scan_hops:hold REPAIR_PARASITICS=extracted REPAIR_LABEL=5_3_eco_ff_shift_hold_scan HOLD_MARGIN=$$($(1)_ECO_SCAN_HOLD_MARGIN),$(OPENROAD) -exit -no_init flow/repair.tcl))
	$$(if $$($(1)_ECO_SCAN_BUFFER),$$(call run,$(1),5_3_eco_scan_buffers,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE) $$($(1)_ECO) ECO_SCAN_BUFFER=$$($(1)_ECO_SCAN_BUFFER),$(OPENROAD) -exit -no_init flow/top/eco_scan_buffers.tcl))
	$$(if $$($(1)_ECO_SRAM_HOLD_MARGIN),$$(call run,$(1),5_3_eco_sram_hold,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE) $$($(1)_ECO) SRAM_HOLD_MARGIN=$$($(1)_ECO_SRAM_HOLD_MARGIN) SRAM_HOLD_BUFFER=$$($(1)_ECO_SRAM_HOLD_BUFFER),$(OPENROAD) -exit -no_init flow/top/eco_sram_hold.tcl))
	$$(if $$($(1)_ECO_SPLIT),$$(call run,$(1),5_3_eco_split,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE) $$($(1)_ECO),$(OPENROAD) -exit -no_init flow/eco_split.tcl))
	$$(call run,$(1),5_3_eco_route,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE) $$($(1)_ECO),$(OPENROAD) -exit -no_init flow/eco_route.tcl)
	$(call swap,$(1),5_3_swap,$$@,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE) $$($(1)_ECO))

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef &: $(BUILD)/$(1)/5_3_eco.odb $(BUILD)/$(1)/6_final.stamp
	$$(call run,$(1),6_final,$$($(1)_LAYOUT_ENV) FILL_CELLS="$(FILL_CELLS)",$(OPENROAD) -exit -no_init flow/final.tcl)

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/gds.stamp $$($(1)_GDS_FILES)
	$$(call run,$(1),6_gds,GDS_ALLOW_EMPTY='$$($(1)_GDS_EMPTY)',$(KLAYOUT_PYTHON) flow/gds.py --template $(KLAYOUT_TECH) --def $$< --name $(1) --lefs "$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEF_FILES)" --gds "$(CELL_GDS) $$($(1)_GDS_FILES)" --out $$@)

# One session a corner, because a timing model written with both corners
# loaded gets the slow clock-to-output in the fast view.
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib &: $(BUILD)/$(1)/$$($(1)_VIEW_SOURCE) $(BUILD)/$(1)/views.stamp
	$$(call run,$(1),views_ss,$$($(1)_LAYOUT_ENV) VIEW_SOURCE=$$($(1)_VIEW_SOURCE) VIEW_SDC=$$($(1)_VIEW_SDC) $$($(1)_VIEW) VIEW_CORNER=ss,$(OPENROAD) -exit -no_init flow/views.tcl)
	$$(call run,$(1),views_tt,$$($(1)_LAYOUT_ENV) VIEW_SOURCE=$$($(1)_VIEW_SOURCE) VIEW_SDC=$$($(1)_VIEW_SDC) $$($(1)_VIEW) VIEW_CORNER=tt,$(OPENROAD) -exit -no_init flow/views.tcl)
	$$(call run,$(1),views_ff,$$($(1)_LAYOUT_ENV) VIEW_SOURCE=$$($(1)_VIEW_SOURCE) VIEW_SDC=$$($(1)_VIEW_SDC) $$($(1)_VIEW) VIEW_CORNER=ff,$(OPENROAD) -exit -no_init flow/views.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place-gp $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-views $(1)-check $(1)-image $(1)-early clean-$(1)
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place-gp: $(BUILD)/$(1)/3_1_place_gp.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-grt: $(BUILD)/$(1)/5_1_grt.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-eco: $(BUILD)/$(1)/5_3_eco.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb
$(1)-gds: $(BUILD)/$(1)/6_final.gds
$(1)-views: $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib

# Floorplan and scan targets, and the placed-design gate in each mode, on a
# placed database. Mode constraints are constraints/LEVEL.MODE.sdc.
$(1)-check: $(BUILD)/$(1)/$(CHECK_STAGE).odb
	$$(call run,$(1),check_floorplan,$$($(1)_LAYOUT_ENV) $$($(1)_FLOORPLAN) $$($(1)_GLOBAL_PLACE) $$($(1)_CHECK) CHECK_DB=$$<,$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl)
	$$(call run,$(1),check_placed_func,$$($(1)_LAYOUT_ENV) CHECK_DB=$$< CHECK_SDC=constraints/$(1).func.sdc,$(OPENROAD) -exit -no_init scripts/check_placed.tcl)
	$$(call run,$(1),check_placed_shift,$$($(1)_LAYOUT_ENV) CHECK_DB=$$< CHECK_SDC=constraints/$(1).shift.sdc,$(OPENROAD) -exit -no_init scripts/check_placed.tcl)
	@cat $(BUILD)/$(1)/reports/check_floorplan.txt $(BUILD)/$(1)/reports/check_placed_func.txt $(BUILD)/$(1)/reports/check_placed_shift.txt

# Picture of the routed level, with the supply mesh left out.
$(1)-image: $(BUILD)/$(1)/6_final.odb
	$$(call run,$(1),image,QT_QPA_PLATFORM=offscreen IMAGE_DB=$$< IMAGE_FILE=$(BUILD)/$(1)/$(1).png IMAGE_RESOLUTION=$$($(1)_IMAGE_RESOLUTION),$(OPENROAD) -exit -no_init flow/image.tcl)

$(1)-early: $(BUILD)/$(1)/$(CHECK_STAGE).odb
	$(SIGNOFF) run signoff/$(1).toml --early $$<

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# METAL-ONLY ECO
# make LEVEL-metal-eco METAL_PATCH=FILE maps a patch (a Tcl file of
# flow/eco_metal.tcl's commands) onto the spare cells of the level's final
# database in a folder of its own, METAL_DIR/LEVEL, whose start.odb is a copy
# of that database. The touched nets are routed again; the fill and every
# cell stay. Then the ECO's parasitics, GDS and views, and sign-off's
# frozen, equiv, routing, drc, lvs and slack checks with the level's metal
# variant (signoff/LEVEL.metal.toml), whose start is start.odb. The top's
# ECO reads the tile's views and GDS from the build folder.
METAL_DIR ?= $(BUILD)/metal
METAL_CHECKS ?= frozen,equiv,routing,drc,lvs,slack

define run_in
@mkdir -p $(1)/logs $(1)/reports
@echo "[$(notdir $(1))] $(2)"
@if ! env LEVEL=$(notdir $(1)) LEVEL_DIR=$(1) $(3) $(4) > $(1)/logs/$(2).log 2>&1; then \
  tail -n 30 $(1)/logs/$(2).log; echo "[$(notdir $(1))] $(2) failed, see $(1)/logs/$(2).log"; exit 1; \
fi
endef

define metal_rules
.PHONY: $(1)-metal-eco $(1)-metal-signoff
$(1)-metal-eco:
	@test -n "$(METAL_PATCH)" || { echo "give METAL_PATCH=FILE"; exit 1; }
	@test -f $(BUILD)/$(1)/6_final.odb || { echo "no final database of $(1)"; exit 1; }
	rm -rf $(METAL_DIR)/$(1)
	mkdir -p $(METAL_DIR)/$(1)
	cp $(BUILD)/$(1)/6_final.odb $(METAL_DIR)/$(1)/start.odb
	cp $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/3_1_place_gp.odb $(METAL_DIR)/$(1)/
	$$(call run_in,$(METAL_DIR)/$(1),eco_metal,$$($(1)_LAYOUT_ENV) $$($(1)_ROUTE) FILL_CELLS="$(FILL_CELLS)" ECO_PATCH=$(METAL_PATCH),$(OPENROAD) -exit -no_init flow/eco_metal.tcl)
	$$(call run_in,$(METAL_DIR)/$(1),extract,EXTRACT_DB=$(METAL_DIR)/$(1)/6_final.odb EXTRACT_SPEF=$(METAL_DIR)/$(1)/6_final.spef,$(OPENROAD) -exit -no_init flow/extract.tcl)
	$$(call run_in,$(METAL_DIR)/$(1),gds,GDS_ALLOW_EMPTY='$$($(1)_GDS_EMPTY)',$(KLAYOUT_PYTHON) flow/gds.py --template $(KLAYOUT_TECH) --def $(METAL_DIR)/$(1)/6_final.def --name $(1) --lefs "$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEF_FILES)" --gds "$(CELL_GDS) $$($(1)_GDS_FILES)" --out $(METAL_DIR)/$(1)/6_final.gds)
	$$(call run_in,$(METAL_DIR)/$(1),views_ss,$$($(1)_LAYOUT_ENV) VIEW_SOURCE=6_final.odb VIEW_SDC=$$($(1)_VIEW_SDC) $$($(1)_VIEW) VIEW_SPEF=$(METAL_DIR)/$(1)/6_final.spef VIEW_CORNER=ss,$(OPENROAD) -exit -no_init flow/views.tcl)
	$$(call run_in,$(METAL_DIR)/$(1),views_tt,$$($(1)_LAYOUT_ENV) VIEW_SOURCE=6_final.odb VIEW_SDC=$$($(1)_VIEW_SDC) $$($(1)_VIEW) VIEW_SPEF=$(METAL_DIR)/$(1)/6_final.spef VIEW_CORNER=tt,$(OPENROAD) -exit -no_init flow/views.tcl)
	$$(call run_in,$(METAL_DIR)/$(1),views_ff,$$($(1)_LAYOUT_ENV) VIEW_SOURCE=6_final.odb VIEW_SDC=$$($(1)_VIEW_SDC) $$($(1)_VIEW) VIEW_SPEF=$(METAL_DIR)/$(1)/6_final.spef VIEW_CORNER=ff,$(OPENROAD) -exit -no_init flow/views.tcl)

$(1)-metal-signoff:
	$(SIGNOFF) run signoff/$(1).metal.toml -D dir=$(METAL_DIR)/$(1) --only $(METAL_CHECKS) -j $(SIGNOFF_JOBS) --out $(METAL_DIR)/$(1)/signoff
endef

$(foreach level,$(LEVELS),$(eval $(call metal_rules,$(level))))

# The trial patch of each level (tests/metal/LEVEL.trial.tcl): one register's
# output net re-driven through a spare buffer, written from the level's final
# database by scripts/metal_trial_patch.tcl.
METAL_TRIAL_idg_tile := TRIAL_SPARE=spare_g05_buf_a TRIAL_REACH_UM=18
METAL_TRIAL_idg_top := TRIAL_SPARE=spare_g02_buf_a TRIAL_REACH_UM=30
metal-trial-patch-%:
	mkdir -p tests/metal
	CHECK_DB=$(BUILD)/$*/6_final.odb CHECK_SPEF=$(BUILD)/$*/6_final.spef CHECK_SDC=constraints/$*.func.sdc \
	  $(if $(filter idg_top,$*),MACRO_LIBS_SS="$(idg_top_SRAM_LIBS) $(BUILD)/idg_tile/idg_tile_ss.lib") \
	  $(METAL_TRIAL_$*) TRIAL_MIN_SLACK_PS=200 TRIAL_PATCH=tests/metal/$*.trial.tcl \
	  $(CHECK_OPENROAD) scripts/metal_trial_patch.tcl

# TARGETS
.PHONY: all rebuild ci-tile clean FORCE
FORCE:

all: $(foreach level,$(LEVELS),$(level)-gds $(level)-views)

# Every result from the committed files alone.
rebuild:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
	$(MAKE) all

ci-tile: idg_tile-check

# SIGN-OFF
# Every level to GDS and its views, then the sign-off command on each level,
# the tile first, and the checks that it does not make. Each step runs even
# when an earlier one fails, and the target fails if any did.
.PHONY: signoff signoff-run
signoff: $(foreach level,$(LEVELS),$(level)-gds $(level)-views)
	$(MAKE) signoff-run

OWN_CHECKS ?= flat-timing check-floorplan check-slvt check-chain-pins check-channels $(if $(SPARES),check-spares) check-scan-tile check-scan-top check-reset-x check-faults handoff-files handoff-faults

signoff-run:
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "[signoff] $$check failed"; status=1; }; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side, with the cores split
# between the mutant simulations and the placer.
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-model ci-function ci-flow ci-early
ci:
	$(MAKE) ci-model
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow
	$(MAKE) ci-early

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# The tile has a bench of its own, so each level draws its own mutants.
ci-function:
	$(SIGNOFF) run signoff/idg_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_idg_tile
	$(SIGNOFF) run signoff/idg_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_idg_top

# CI stops before routing. The top is placed on tile views taken from the
# tile's clock tree, which makes -early and the placed checks meaningful without
# routing either level.
CI_TILE_VIEWS := idg_tile_VIEW_SOURCE=4_cts.odb idg_tile_VIEW=VIEW_CLOCK=propagated

ci-flow:
	$(MAKE) THREADS=6 $(CI_TILE_VIEWS) idg_tile-check idg_tile-views idg_top-check

ci-early:
	$(SIGNOFF) run signoff/idg_tile.toml --early $(BUILD)/idg_tile/$(CHECK_STAGE).odb --out $(SIGNOFF_OUT)/early_idg_tile
	$(SIGNOFF) run signoff/idg_top.toml --early $(BUILD)/idg_top/$(CHECK_STAGE).odb --out $(SIGNOFF_OUT)/early_idg_top

clean: $(foreach level,$(LEVELS),clean-$(level))

# OWN CHECKS
# Targets of the specification that the sign-off command does not measure.
# They read the databases as they stand, so that a check never starts a
# flow run, and fail when one is missing. check-faults feeds every check a
# broken input and passes only when each one reports the fault.
CHECKS_DIR := $(BUILD)/checks
CHECK_TILE_DB ?= $(BUILD)/idg_tile/6_final.odb
CHECK_TOP_DB ?= $(BUILD)/idg_top/6_final.odb
CHECK_TOOLS := OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR)
CHECK_OPENROAD := $(OPENROAD) -exit -no_init -no_splash -threads 1

.PHONY: check-own check-floorplan check-scan check-scan-tile check-scan-top check-reset-x check-slvt check-chain-pins check-channels check-spares check-faults
check-own: check-floorplan check-reset-x check-slvt check-chain-pins check-channels $(if $(SPARES),check-spares) check-scan

# Starting utilization, pin sides and the south-edge order, and the placed
# gates in each mode, on the placed databases of the same build.
check-floorplan: $(foreach level,$(LEVELS),$(level)-check)

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(CHECK_TOOLS) scripts/scan_shift.sh idg_tile $(CHECK_TILE_DB) 2

# The top is simulated with the tile's netlist in each tile instance.
check-scan-top:
	$(CHECK_TOOLS) scripts/scan_shift.sh -t $(CHECK_TILE_DB) idg_top $(CHECK_TOP_DB) 20

check-reset-x:
	$(CHECK_TOOLS) scripts/reset_x.sh idg_tile
	$(CHECK_TOOLS) scripts/reset_x.sh idg_top

check-slvt:
	@status=0; \
	for db in $(CHECK_TILE_DB) $(CHECK_TOP_DB); do \
	  echo "[slvt] $$db"; \
	  CHECK_DB=$$db $(CHECK_OPENROAD) scripts/check_slvt.tcl || status=1; \
	done; \
	exit $$status

check-chain-pins:
	CHECK_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_chain_pins.tcl

# The channels between neighbouring tiles are at most 10 um wide and plain:
# no standard cell but the buffers of the clock spine overlaps one. Taps,
# fill and decap are listed apart. The spine's binary tree alone has seven
# buffers. A database before the clock tree has no spine, so the count is
# checked only when CHANNEL_SPINE_MIN is set.
CHANNEL_SETTINGS := CHANNEL_MAX_UM=10 CHANNEL_TILE_MASTER=idg_tile CHANNEL_TILE_ROWS=2 \
  CHANNEL_ALLOWED="clkbuf_spine_*" CHANNEL_REPORT_DIR=$(CHECKS_DIR)
CHANNEL_SPINE_MIN ?= 7

check-channels:
	CHECK_DB=$(CHECK_TOP_DB) $(CHANNEL_SETTINGS) $(if $(CHANNEL_SPINE_MIN),CHANNEL_SPINE_MIN=$(CHANNEL_SPINE_MIN)) \
	  $(CHECK_OPENROAD) scripts/check_channels.tcl

# SPARES
# The spare groups of each level on its final database, against the
# database in which the global placement stage inserted them and the plan's
# count and reach (doc/plan.rst, section Spare cells).
SPARE_CHECK := SPARE_CELLS="$(SPARE_CELLS)" SPARE_HOLD=TIELOx1_ASAP7_75t_L \
  SCAN_ENABLE=scan_en CLOCK_PORT=clk MACRO_HALO=$(MACRO_ROW_HALO) OPENROAD=$(OPENROAD)
SPARE_CHECK_idg_tile := SPARE_GROUPS=16 SPARE_REACH_UM=18
SPARE_CHECK_idg_top := SPARE_GROUPS=21 SPARE_REACH_UM=30 SPARE_TILE_MASTER=idg_tile

check-spares:
	@status=0; \
	for level in idg_tile idg_top; do \
	  db=$$( [ $$level = idg_tile ] && echo $(CHECK_TILE_DB) || echo $(CHECK_TOP_DB) ); \
	  echo "[spares] $$level $$db"; \
	  env CHECK_DB=$$db SPARE_REF_DB=$(BUILD)/$$level/3_1_place_gp.odb SPARE_REPORT=$(CHECKS_DIR)/spares_$$level.txt \
	    $(SPARE_CHECK) $$( [ $$level = idg_tile ] && echo '$(SPARE_CHECK_idg_tile)' || echo '$(SPARE_CHECK_idg_top)' ) \
	    $(CHECK_OPENROAD) scripts/check_spares.tcl || status=1; \
	done; \
	exit $$status

# Pictures of the spare groups on the final databases (runs/idg_tile_spares.png
# and runs/idg_top_route_17_spares.png come from here), with each tile group's
# distance to the lanes' accumulate registers and the chain registers, and
# the cells of the tile's near-critical setup paths beside each group.
.PHONY: spare-maps
spare-maps:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(CHECK_TILE_DB) MAP_DUMP=$(CHECKS_DIR)/spare_map_idg_tile.txt $(CHECK_OPENROAD) scripts/spare_map_dump.tcl
	python3 scripts/spare_map.py $(CHECKS_DIR)/spare_map_idg_tile.txt --png $(CHECKS_DIR)/idg_tile_spares.png --scale 12 \
	  | tee $(CHECKS_DIR)/spare_map_idg_tile.rpt
	CHECK_DB=$(CHECK_TILE_DB) CHECK_SPEF=$(BUILD)/idg_tile/6_final.spef CHECK_SDC=constraints/idg_tile.func.sdc \
	  SLACK_PS=100 NEAR_UM=5 $(CHECK_OPENROAD) scripts/spare_paths.tcl | grep -v '^\[' > $(CHECKS_DIR)/spare_paths_idg_tile.rpt
	CHECK_DB=$(CHECK_TOP_DB) MAP_DUMP=$(CHECKS_DIR)/spare_map_idg_top.txt $(CHECK_OPENROAD) scripts/spare_map_dump.tcl
	python3 scripts/spare_map.py $(CHECKS_DIR)/spare_map_idg_top.txt --png $(CHECKS_DIR)/idg_top_spares.png --scale 3 --mark 4 \
	  > $(CHECKS_DIR)/spare_map_idg_top.rpt

# FAULTS
# Each broken input is made from the current databases or RTL, and each check
# must fail on it with the line that names the fault.
FAULTS_DIR := $(CHECKS_DIR)/faults
RESET_X_FAULT_RTL := $(filter-out rtl/drain.sv,$(sort $(idg_top_RTL) $(idg_tile_RTL))) $(FAULTS_DIR)/drain.sv

define expect_fail
@echo "[fault] $(1)"
@if $(2) > $(FAULTS_DIR)/$(1).log 2>&1; then \
  cat $(FAULTS_DIR)/$(1).log; echo "check-faults: $(1) passed a broken input"; exit 1; \
fi
@grep -E '$(3)' $(FAULTS_DIR)/$(1).log || \
  { cat $(FAULTS_DIR)/$(1).log; echo "check-faults: $(1) failed without naming the fault"; exit 1; }
endef

check-faults:
	@mkdir -p $(FAULTS_DIR)
	CHECK_DB=$(CHECK_TILE_DB) FAULT_DB=$(FAULTS_DIR)/slvt.odb $(CHECK_OPENROAD) scripts/check_slvt_fault.tcl
	$(call expect_fail,slvt,CHECK_DB=$(FAULTS_DIR)/slvt.odb $(CHECK_OPENROAD) scripts/check_slvt.tcl,^FAIL slvt: .*limit)
	CHECK_DB=$(CHECK_TOP_DB) FAULT_DB=$(FAULTS_DIR)/chain_pins.odb $(CHECK_OPENROAD) scripts/check_chain_pins_fault.tcl
	$(call expect_fail,chain_pins,CHECK_DB=$(FAULTS_DIR)/chain_pins.odb $(CHECK_OPENROAD) scripts/check_chain_pins.tcl,^FAIL chain_pins partners)
	CHECK_DB=$(CHECK_TOP_DB) FAULT_DB=$(FAULTS_DIR)/channels.odb $(CHECK_OPENROAD) scripts/check_channels_fault.tcl
	$(call expect_fail,channel_width,CHECK_DB=$(FAULTS_DIR)/channels.odb $(CHANNEL_SETTINGS) CHANNEL_REPORT_DIR=$(FAULTS_DIR) $(CHECK_OPENROAD) scripts/check_channels.tcl,^FAIL channel_width +rows 1 and 2)
	$(call expect_fail,channel_cells,CHECK_DB=$(FAULTS_DIR)/channels.odb $(CHANNEL_SETTINGS) CHANNEL_REPORT_DIR=$(FAULTS_DIR) $(CHECK_OPENROAD) scripts/check_channels.tcl,^FAIL channel_cell +[^ ]+ +SDFH)
	$(if $(SPARES),CHECK_DB=$(CHECK_TILE_DB) FAULT_DB=$(FAULTS_DIR)/spares_input.odb FAULT_KIND=input $(CHECK_OPENROAD) scripts/check_spares_fault.tcl)
	$(if $(SPARES),$(call expect_fail,spares_input,CHECK_DB=$(FAULTS_DIR)/spares_input.odb SPARE_REF_DB=$(BUILD)/idg_tile/3_1_place_gp.odb SPARE_REPORT=$(FAULTS_DIR)/spares_input.txt $(SPARE_CHECK) $(SPARE_CHECK_idg_tile) $(CHECK_OPENROAD) scripts/check_spares.tcl,^FAIL connection +spare_g00_nand2/A))
	$(if $(SPARES),CHECK_DB=$(CHECK_TOP_DB) FAULT_DB=$(FAULTS_DIR)/spares_channel.odb FAULT_KIND=channel $(CHECK_OPENROAD) scripts/check_spares_fault.tcl)
	$(if $(SPARES),$(call expect_fail,spares_channel,CHECK_DB=$(FAULTS_DIR)/spares_channel.odb SPARE_REF_DB=$(BUILD)/idg_top/3_1_place_gp.odb SPARE_REPORT=$(FAULTS_DIR)/spares_channel.txt $(SPARE_CHECK) $(SPARE_CHECK_idg_top) $(CHECK_OPENROAD) scripts/check_spares.tcl,^FAIL place +spare_g00_.*overlaps (hard blockage|the tiles)))
	sed '/m_sg_tlast <= 1.b0;/d' rtl/drain.sv > $(FAULTS_DIR)/drain.sv
	! cmp -s rtl/drain.sv $(FAULTS_DIR)/drain.sv
	$(call expect_fail,reset_x,RESET_X_OUT=$(FAULTS_DIR)/reset_x $(CHECK_TOOLS) scripts/reset_x.sh idg_top $(RESET_X_FAULT_RTL),^FAIL idg_top m_sg_tlast)
	SCAN_DB=$(CHECK_TILE_DB) FAULT_DB=$(FAULTS_DIR)/scan_shift.odb $(CHECK_OPENROAD) scripts/scan_shift_fault.tcl
	$(call expect_fail,scan_shift,SCAN_SHIFT_OUT=$(FAULTS_DIR)/scan_shift $(CHECK_TOOLS) scripts/scan_shift.sh idg_tile $(FAULTS_DIR)/scan_shift.odb 2,^FAIL chain [0-9]+:)
	@echo "check-faults: every check failed on its broken input"

# FLAT TIMING
# The top with each tile instance expanded to the tile's own netlist and
# parasitics, in both modes at SS and FF, against the skew and insertion
# targets. Inputs default to the 6_final.v and 6_final.spef of both levels,
# and FLAT_TILE_NETLIST, FLAT_TILE_SPEF, FLAT_TOP_NETLIST and FLAT_TOP_SPEF
# select others. Results go to FLAT_DIR, by default build/flat.
.PHONY: flat-timing
flat-timing:
	BUILD=$(BUILD) scripts/flat_timing.sh

include flow/handoff.mk
