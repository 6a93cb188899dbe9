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

PLATFORM_SETTINGS := $(VT_FLAVOURS) $(LIBS_SS) $(LIBS_FF) $(LIBS_TT) $(CELL_LEFS) $(DONT_USE) $(TAP_CELL) $(TAP_DISTANCE) $(MACRO_ROW_HALO)

# LEVELS
# Each level file adds its name to LEVELS and sets NAME_RTL, NAME_SCRIPTS,
# NAME_SDC, NAME_DEPENDS (files that the floorplan needs, such as views of
# hardened blocks), NAME_VIEW_SOURCE, NAME_VIEW_SDC and the settings of each
# stage (NAME_SYNTH, NAME_LAYOUT, NAME_FLOORPLAN, NAME_GLOBAL_PLACE,
# NAME_PLACE) as VARIABLE=value words. NAME_LAYOUT holds what every layout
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

$$(eval $$(call stamp,$(BUILD)/$(1)/1_synth.stamp,flow/synth.tcl $$($(1)_RTL),$$($(1)_SYNTH_ENV) $(PLATFORM_SETTINGS)))
$$(eval $$(call stamp,$(BUILD)/$(1)/2_floorplan.stamp,flow/common.tcl flow/floorplan.tcl flow/scan.tcl $$($(1)_SCRIPTS),$$($(1)_STAMP_SETTINGS) $$($(1)_FLOORPLAN)))
$$(eval $$(call stamp,$(BUILD)/$(1)/3_1_place_gp.stamp,flow/common.tcl flow/global_place.tcl flow/scan.tcl $$($(1)_SDC),$$($(1)_STAMP_SETTINGS) $$($(1)_GLOBAL_PLACE)))
$$(eval $$(call stamp,$(BUILD)/$(1)/3_place.stamp,flow/common.tcl flow/place.tcl $$($(1)_SDC),$$($(1)_STAMP_SETTINGS) $$($(1)_PLACE)))
$$(eval $$(call stamp,$(BUILD)/$(1)/4_cts.stamp,flow/common.tcl flow/cts.tcl $$($(1)_SDC),$$($(1)_STAMP_SETTINGS) $$($(1)_CTS)))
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

# One session a corner, because a timing model written with both corners
# loaded gets the slow clock-to-output in the fast view.
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib &: $(BUILD)/$(1)/$$($(1)_VIEW_SOURCE) $(BUILD)/$(1)/views.stamp
	$$(call run,$(1),views_ss,$$($(1)_LAYOUT_ENV) VIEW_SOURCE=$$($(1)_VIEW_SOURCE) VIEW_SDC=$$($(1)_VIEW_SDC) $$($(1)_VIEW) VIEW_CORNER=ss,$(OPENROAD) -exit -no_init flow/views.tcl)
	$$(call run,$(1),views_tt,$$($(1)_LAYOUT_ENV) VIEW_SOURCE=$$($(1)_VIEW_SOURCE) VIEW_SDC=$$($(1)_VIEW_SDC) $$($(1)_VIEW) VIEW_CORNER=tt,$(OPENROAD) -exit -no_init flow/views.tcl)
	$$(call run,$(1),views_ff,$$($(1)_LAYOUT_ENV) VIEW_SOURCE=$$($(1)_VIEW_SOURCE) VIEW_SDC=$$($(1)_VIEW_SDC) $$($(1)_VIEW) VIEW_CORNER=ff,$(OPENROAD) -exit -no_init flow/views.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place-gp $(1)-place $(1)-cts $(1)-views $(1)-check $(1)-image $(1)-early clean-$(1)
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place-gp: $(BUILD)/$(1)/3_1_place_gp.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-views: $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1)_tt.lib $(BUILD)/$(1)/$(1)_ff.lib

# Floorplan and scan targets, and the placed-design gate in each mode, on a
# placed database. Mode constraints are constraints/LEVEL.MODE.sdc.
$(1)-check: $(BUILD)/$(1)/$(CHECK_STAGE).odb
	$$(call run,$(1),check_floorplan,$$($(1)_LAYOUT_ENV) $$($(1)_FLOORPLAN) $$($(1)_GLOBAL_PLACE) $$($(1)_CHECK) CHECK_DB=$$<,$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl)
	$$(call run,$(1),check_placed_func,$$($(1)_LAYOUT_ENV) CHECK_DB=$$< CHECK_SDC=constraints/$(1).func.sdc,$(OPENROAD) -exit -no_init scripts/check_placed.tcl)
	$$(call run,$(1),check_placed_shift,$$($(1)_LAYOUT_ENV) CHECK_DB=$$< CHECK_SDC=constraints/$(1).shift.sdc,$(OPENROAD) -exit -no_init scripts/check_placed.tcl)
	@cat $(BUILD)/$(1)/reports/check_floorplan.txt $(BUILD)/$(1)/reports/check_placed_func.txt $(BUILD)/$(1)/reports/check_placed_shift.txt

# Picture of the placed level, with the supply mesh left out.
$(1)-image: $(BUILD)/$(1)/3_place.odb
	$$(call run,$(1),image,QT_QPA_PLATFORM=offscreen IMAGE_DB=$$< IMAGE_FILE=$(BUILD)/$(1)/$(1)_place.png IMAGE_RESOLUTION=$$($(1)_IMAGE_RESOLUTION),$(OPENROAD) -exit -no_init flow/image.tcl)

$(1)-early: $(BUILD)/$(1)/$(CHECK_STAGE).odb
	$(SIGNOFF) run signoff/$(1).toml --early $$<

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# TARGETS
.PHONY: all rebuild ci-tile clean FORCE
FORCE:

all: $(foreach level,$(LEVELS),$(level)-place $(level)-views)

# Every result from the committed files alone.
rebuild:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
	$(MAKE) all

ci-tile: idg_tile-check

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

# The top's bench runs every tile, so its mutant draw covers the tile's RTL.
ci-function:
	$(SIGNOFF) run signoff/idg_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_idg_tile
	$(SIGNOFF) run signoff/idg_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_idg_top

ci-flow:
	$(MAKE) THREADS=6 idg_tile-check idg_tile-views idg_top-check

ci-early:
	$(SIGNOFF) run signoff/idg_tile.toml --early $(BUILD)/idg_tile/$(CHECK_STAGE).odb --out $(SIGNOFF_OUT)/early_idg_tile
	$(SIGNOFF) run signoff/idg_top.toml --early $(BUILD)/idg_top/$(CHECK_STAGE).odb --out $(SIGNOFF_OUT)/early_idg_top

clean: $(foreach level,$(LEVELS),clean-$(level))
