SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD := build/flow
LEVELS := emi_lane emi_scan
# the 150 MHz speed grade's sign-off configurations; the 133 MHz grade is release 1.3's
GRADE := _150

include flow/platform.mk
include tools/tools.mk
# the simulations' own make fragments
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
.DEFAULT_GOAL := all

OPENROAD := openroad
VIEW_LEFS_emi_scan = $(LANE_VIEWS)/emi_lane.lef
VIEW_SLOW_LIBS_emi_scan = $(LANE_VIEWS)/emi_lane_slow.lib
VIEW_FAST_LIBS_emi_scan = $(LANE_VIEWS)/emi_lane_fast.lib
FLOORPLAN_SETTINGS_emi_lane = flow/platform.mk flow/common.mk flow/emi_lane/config.mk
FLOORPLAN_SETTINGS_emi_scan = flow/platform.mk flow/common.mk flow/emi_scan/config.mk

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all synth floorplan place final ci check-floorplan check-cases clean-flow FORCE
all: place

# content stamps
# a stamp holds the hashes of a stage's inputs and is rewritten only when they change, so that a stage runs
# again when the content of what it reads changes, not its date
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# the layout flow, run one step at a time
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth/$(1).v) $(EXTRA_$(1))
RESULTS = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
FLOW_FILES = flow/platform.mk flow/common.mk flow/$(1)/config.mk tools/tools.mk
BACK_FILES = $(FLOW_FILES) flow/back.mk flow/post_cts.tcl $(PNR_HOOKS) $(wildcard flow/$(1)/back.mk flow/$(1)/clock_*.tcl flow/$(1)/antenna_*.tcl \
  flow/$(1)/result_hold.tcl flow/$(1)/input_budget.tcl)

# the design files of each level; a trial can point DESIGN_emi_lane elsewhere
DESIGN_emi_lane ?= designs/emi_lane.json
DESIGN_emi_scan ?= designs/emi_scan.json

FINAL_emi_lane = $(call RESULTS,emi_lane)
FINAL_emi_scan = $(call RESULTS,emi_scan)
FINAL = $(FINAL_$(1))

# the top reads the lane as a macro from the views of the finished lane
LANE_VIEWS = $(call RESULTS,emi_lane)
LANE_VIEW_FILES = $(addprefix $(LANE_VIEWS)/,emi_lane.lef emi_lane_slow.lib emi_lane_fast.lib emi_lane_typ.lib)
EXTRA_emi_scan = LANE_LEF=$(abspath $(LANE_VIEWS)/emi_lane.lef) LANE_SLOW_LIB=$(abspath $(LANE_VIEWS)/emi_lane_slow.lib) \
  LANE_FAST_LIB=$(abspath $(LANE_VIEWS)/emi_lane_fast.lib) LANE_TYP_LIB=$(abspath $(LANE_VIEWS)/emi_lane_typ.lib) \
  LANE_GDS=$(abspath $(LANE_VIEWS)/6_final.gds) LANE_INSERTION=$(abspath $(LANE_INSERTION_TABLE))

# the lane's own clock insertion for the top's balance: the mean register arrival of the routed lane against
# the slew at its clk pin, extracted as sign-off reads the slow corner, with the kit's via resistances (the
# platform's RC script lowers them tenfold) and 12% more capacitance
KIT_VIA_RESISTANCE := $(shell awk '/^LAYER/ {layer = $$2; cut = 0} /TYPE[ \t]+CUT/ {cut = 1} \
  cut && /^[ \t]*RESISTANCE/ {print layer, $$2; cut = 0}' $(TECH_LEF))
SLOW_CAP_SCALE := 1.12
FAST_CAP_SCALE := 0.88
LANE_INSERTION_TABLE := $(BUILD)/emi_scan/lane_insertion.txt
$(LANE_INSERTION_TABLE): $(LANE_VIEWS)/6_final.odb scripts/lane_insertion.tcl constraints/emi_lane_func.sdc
	@mkdir -p $(@D)
	LANE_DB=$< VIA_RESISTANCE="$(KIT_VIA_RESISTANCE)" RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
	  LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_emi_lane)" \
	  SDC=constraints/emi_lane_func.sdc CAP_SCALE=$(SLOW_CAP_SCALE) SPEF=$(@D)/lane_insertion.spef OUT=$@.new \
	  $(PNR) -threads $(THREADS) -exit scripts/lane_insertion.tcl > $(@:.txt=.log) 2>&1 \
	  || { grep -E "FAULT|rror" $(@:.txt=.log); exit 1; }
	mv $@.new $@
	grep FIGURE $(@:.txt=.log)

# the top's placement is timed through the lane's views, so a new lane builds the top again from its start
VIEW_INPUTS_emi_scan = $(LANE_VIEW_FILES)

# the clock step and the ECO stage balance the top's branch against the table, on extracted wires in the ECO
BALANCE_INPUTS_emi_scan = $(LANE_INSERTION_TABLE)
ECO_INPUTS_emi_scan = $(LANE_INSERTION_TABLE) flow/emi_scan/clock_arrival.tcl
ECO_ENV_emi_scan = LANE_INSERTION=$(LANE_INSERTION_TABLE) VIA_RESISTANCE="$(KIT_VIA_RESISTANCE)" CAP_SCALE=$(SLOW_CAP_SCALE)
ECO_ENV_emi_lane = VIA_RESISTANCE="$(KIT_VIA_RESISTANCE)" CAP_SCALE=$(SLOW_CAP_SCALE) FAST_CAP_SCALE=$(FAST_CAP_SCALE)

# metal fill, drawn into each level's GDS: the memories and the lanes are kept free of the top's fill, and the
# lane leaves TopMetal2 to the top, whose supply straps cross it; the top merges the filled lane, and fills
# Activ and GatPoly outside its cells too, for the kit's global Activ density
FILL_emi_lane = --macros "$(SRAMS_emi_lane)" --skip TopMetal2
FILL_emi_scan = --macros "$(SRAMS_emi_scan) emi_lane" --feol
FILL_INPUTS_emi_scan = $(LANE_VIEWS)/6_final.gds

# a stage check in one mode: the flow reads the functional constraints without SIGNOFF_MODE, sign-off
# with it; the run fails on a fault of the script, an SDC name that matches nothing or an unconstrained
# endpoint
SDC_MODES_emi_lane = constraints/emi_lane_func.sdc constraints/emi_lane_shift.sdc
SDC_MODES_emi_scan = constraints/emi_scan_func.sdc constraints/emi_scan_shift.sdc
SDC_FOR_flow = func
SDC_FOR_func = func
SDC_FOR_shift = shift
MODE_ENV_flow =
MODE_ENV_func = SIGNOFF_MODE=func
MODE_ENV_shift = SIGNOFF_MODE=shift
UNMATCHED = \[WARNING STA-[0-9]+\].*(not found|does nothing)|unconstrained endpoints
stage_kind = $(strip $(if $(filter 3_3_place_gp.odb,$(1)),global,$(if $(filter 3_%,$(1)),legal, \
  $(if $(filter 4_%,$(1)),clock,$(if $(filter 5_1_grt.odb,$(1)),global_route,routed)))))
define check_mode
	$(MODE_ENV_$(4)) ODB=$(2) SDC=constraints/$(1)_$(SDC_FOR_$(4)).sdc PLATFORM_DIR=$(KIT_PLATFORM) \
	  STAGE_KIND=$(call stage_kind,$(notdir $(2))) \
	  SLOW_LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_$(1)) $(VIEW_SLOW_LIBS_$(1))" \
	  FAST_LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS_$(1)) $(VIEW_FAST_LIBS_$(1))" \
	  $(PNR) -exit flow/check_stage.tcl > $(3).$(4) 2>&1 || { grep -E "FAULT|CHECK|rror" $(3).$(4); exit 1; }
	! grep -E "$(UNMATCHED)" $(3).$(4)
	grep -E "^FIGURE" $(3).$(4) | sed 's/^/$(4) /'

endef

# the ECO stage: $(1) level, $(3) routed database it writes
define eco_run
	mkdir -p $(BUILD)/$(1)/eco
	ECO_IN=$(abspath $(call RESULTS,$(1))/5_2_route_router.odb) ECO_OUT=$(abspath $(3)) \
	  ECO_SDC=$(SDC_FLOW_$(1)) ECO_EDITS=flow/$(1)/eco.tcl ECO_REPORT_DIR=$(BUILD)/$(1)/eco \
	  PLATFORM_DIR=$(KIT_PLATFORM) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(ECO_ENV_$(1)) \
	  SLOW_LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_$(1)) $(VIEW_SLOW_LIBS_$(1))" \
	  FAST_LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS_$(1)) $(VIEW_FAST_LIBS_$(1))" \
	  $(PNR) -exit flow/eco.tcl > $(BUILD)/$(1)/eco/eco.log 2>&1 || { grep -E "ERROR|rror" $(BUILD)/$(1)/eco/eco.log; exit 1; }
	grep FLW-0962 $(BUILD)/$(1)/eco/eco.log
endef

define level_rules

# synthesis
$(BUILD)/$(1)/synth/files.txt: $(DESIGN_$(1)) FORCE
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(BUILD)/$(1)/stamps/synth: $(BUILD)/$(1)/synth/files.txt $(SDC_FLOW_$(1)) tools/synth.tcl tools/tools.mk \
    flow/platform.mk FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(sort $$(filter-out FORCE,$$^)); \
	  sha256sum $$$$(cat $(BUILD)/$(1)/synth/files.txt); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth
	$$(call synth_run,$(1),$(BUILD)/$(1)/synth)
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true

# layout, one stage at a time; each stage saves its database
$(BUILD)/$(1)/stamps/orfs_synth: $(BUILD)/$(1)/synth/$(1).v $(SDC_FLOW_$(1)) $$(call FLOW_FILES,$(1)) \
    $$(VIEW_INPUTS_$(1)) FORCE
	$$(stamp)

$(call RESULTS,$(1))/1_synth.odb: $(BUILD)/$(1)/stamps/orfs_synth
	$$(call ORFS,$(1)) do-yosys do-1_synth

$(BUILD)/$(1)/stamps/floorplan: $(call RESULTS,$(1))/1_synth.odb $$(call FLOW_FILES,$(1)) flow/scan_swap.tcl \
    flow/revision_ties.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl FORCE
	$$(stamp)

$(call RESULTS,$(1))/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call ORFS,$(1)) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc

$(BUILD)/$(1)/stamps/global_place: $(call RESULTS,$(1))/2_floorplan.odb $$(call FLOW_FILES,$(1)) flow/scan_stitch.tcl \
    flow/port_buffers.tcl flow/spare_cells.tcl flow/post_global_place.tcl \
    $$(wildcard flow/$(1)/pins.tcl flow/$(1)/stations.tcl flow/$(1)/post_global_place.tcl flow/$(1)/clock_pins.tcl) FORCE
	$$(stamp)

$(call RESULTS,$(1))/3_3_place_gp.odb: $(BUILD)/$(1)/stamps/global_place
	$$(call ORFS,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BUILD)/$(1)/stamps/detail_place: $(call RESULTS,$(1))/3_3_place_gp.odb $$(call FLOW_FILES,$(1)) FORCE
	$$(stamp)

$(call RESULTS,$(1))/3_place.odb: $(BUILD)/$(1)/stamps/detail_place
	$$(call ORFS,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, with timing repaired behind it against the constraints read again
$(BUILD)/$(1)/stamps/cts: $(call RESULTS,$(1))/3_place.odb $$(call BACK_FILES,$(1)) $(SDC_FLOW_$(1)) \
    $$(BALANCE_INPUTS_$(1)) FORCE
	$$(stamp)

$(call RESULTS,$(1))/4_cts.odb: $(BUILD)/$(1)/stamps/cts
	$$(call ORFS,$(1)) do-4_1_cts do-4_cts

# global route with repair and antenna repair
$(BUILD)/$(1)/stamps/global_route: $(call RESULTS,$(1))/4_cts.odb $$(call BACK_FILES,$(1)) FORCE
	$$(stamp)

$(call RESULTS,$(1))/5_1_grt.odb: $(BUILD)/$(1)/stamps/global_route
	$$(call ORFS,$(1)) do-5_1_grt

# detailed route; the router's own result is kept as 5_2_route_router.odb
$(BUILD)/$(1)/stamps/detail_route: $(call RESULTS,$(1))/5_1_grt.odb $$(call BACK_FILES,$(1)) FORCE
	$$(stamp)

$(call RESULTS,$(1))/5_2_route_router.odb: $(BUILD)/$(1)/stamps/detail_route
	$$(call ORFS,$(1)) do-5_2_route
	mv -f $(call RESULTS,$(1))/5_2_route.odb $$@

# ECO on the routed design, where the level has edits (flow/LEVEL/eco.tcl): the last violations that
# sign-off finds are mended here, with only the changed cells placed and their nets routed again
$(BUILD)/$(1)/stamps/eco: $(call RESULTS,$(1))/5_2_route_router.odb flow/eco.tcl $(SDC_FLOW_$(1)) \
    $$(wildcard flow/$(1)/eco.tcl) $$(ECO_INPUTS_$(1)) FORCE
	$$(stamp)

$(call RESULTS,$(1))/5_2_route.odb: $(BUILD)/$(1)/stamps/eco
	$$(if $$(wildcard flow/$(1)/eco.tcl),$$(call eco_run,$(1),$$<,$$@),cp $(call RESULTS,$(1))/5_2_route_router.odb $$@)

# fill cells
$(call RESULTS,$(1))/5_route.odb: $(call RESULTS,$(1))/5_2_route.odb
	$$(call ORFS,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and parasitics, then the GDS with the macros' layouts and the metal fill; the
# flow's own GDS stays beside it unfilled as 6_1_merged.gds
$(BUILD)/$(1)/stamps/final: $(call RESULTS,$(1))/5_route.odb $$(call BACK_FILES,$(1)) FORCE
	$$(stamp)

$(call RESULTS,$(1))/6_final.odb $(call RESULTS,$(1))/6_final.def &: $(BUILD)/$(1)/stamps/final
	$$(call ORFS,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(call RESULTS,$(1))/6_final.gds: $(call RESULTS,$(1))/6_final.def scripts/metal_fill.py $(FILL_INPUTS_$(1))
	$$(call ORFS,$(1)) do-gds
	python3 scripts/metal_fill.py $(call RESULTS,$(1))/6_1_merged.gds $$@ --top $(1) $(FILL_$(1)) | tee $(BUILD)/$(1)/metal_fill.log

# DEF and netlist of a saved stage, for the tools that cannot read the database
$(call RESULTS,$(1))/%.def: $(call RESULTS,$(1))/%.odb
	ODB=$$< DEF=$$@ VERILOG=$$(@:.def=.v) $(PNR) -exit flow/write_views.tcl > $$(@:.def=.views.log) 2>&1

# floorplan and scan targets on a placed design and the flow settings
$(BUILD)/$(1)/check_floorplan_%.log: $(call RESULTS,$(1))/%.def $(BUILD)/$(1)/synth/$(1).v \
    scripts/check_floorplan.tcl $$(call FLOW_FILES,$(1))
	LEVEL=$(1) DEF=$$< LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$(1)) $(VIEW_LEFS_$(1))" \
	  SETTINGS="$$(FLOORPLAN_SETTINGS_$(1))" SYNTH_AREA=$$$$(awk '$$$$1 == "area" {print $$$$2}' $(BUILD)/$(1)/synth/results.txt) \
	  LANE_SYNTH_AREA=$$$$(awk '$$$$1 == "area" {print $$$$2}' $(BUILD)/emi_lane/synth/results.txt) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $$@.new 2>&1 || { grep -E "^(FAIL|CHECK)|rror" $$@.new; exit 1; }
	mv $$@.new $$@
	grep -E "^(PASS|FAIL|FIGURE|CHECK)" $$@

# timing, macros and supplies of a saved stage, in each mode of the constraints
$(BUILD)/$(1)/stage_%.log: $(call RESULTS,$(1))/%.odb flow/check_stage.tcl $(SDC_MODES_$(1))
	rm -f $$@.*
	$$(foreach mode,flow func shift,$$(call check_mode,$(1),$$<,$$@,$$(mode)))
	cat $$@.flow $$@.func $$@.shift > $$@

# equivalence of the globally placed netlist, scan stitched, with the RTL
$(BUILD)/$(1)/equiv/report.json: $(call RESULTS,$(1))/3_3_place_gp.def $(BUILD)/$(1)/synth/$(1).v scripts/drop_ports.py
	$$(call equiv_run,$(1),$(call RESULTS,$(1))/3_3_place_gp.v,$(BUILD)/$(1)/equiv)

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) check-floorplan-$(1) equiv-$(1) cts-$(1) \
  global-route-$(1) route-$(1) final-$(1)
cts-$(1): $(call RESULTS,$(1))/4_cts.odb
global-route-$(1): $(call RESULTS,$(1))/5_1_grt.odb
route-$(1): $(call RESULTS,$(1))/5_route.odb
final-$(1): $(call FINAL,$(1))/6_final.gds
equiv-$(1): $(BUILD)/$(1)/equiv/report.json
check-floorplan-$(1): $(BUILD)/$(1)/check_floorplan_3_place.log
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(call RESULTS,$(1))/2_floorplan.odb
global-place-$(1): $(call RESULTS,$(1))/3_3_place_gp.def
place-$(1): $(call RESULTS,$(1))/3_place.def
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# views of the finished lane for the top
# one corner a session, from a copy of the final database whose constraints leave out the drivers, which
# name the slow library and would count the clock port's driver into every arc. The abstract blocks each
# layer over the extent of all shapes, and the supply rails and their vias reach 0.3 um past the south
# edge, so on the signal layers the obstructions past the outline are opened at the pins alone.
LANE_SIGNAL_LAYERS := Metal2 Metal3 Metal4 Metal5
$(BUILD)/emi_lane/stamps/abstract: $(call RESULTS,emi_lane)/6_final.odb FORCE
	$(stamp)

$(LANE_VIEW_FILES) &: $(BUILD)/emi_lane/stamps/abstract scripts/clip_obstructions.py
	cp $(LANE_VIEWS)/6_final.odb $(LANE_VIEWS)/6_views.odb
	cp $(LANE_VIEWS)/6_final.spef $(LANE_VIEWS)/6_views.spef
	grep -v set_driving_cell $(LANE_VIEWS)/6_final.sdc > $(LANE_VIEWS)/6_views.sdc
	$(call ORFS,emi_lane) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow
	$(call ORFS,emi_lane) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast
	$(call ORFS,emi_lane) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typ
	python3 scripts/clip_obstructions.py $(LANE_VIEWS)/emi_lane.lef $(LANE_SIGNAL_LAYERS)

$(BUILD)/emi_scan/stamps/orfs_synth: $(LANE_VIEW_FILES)

# hand-off views of each level: GDS, netlist and the constraints of each mode written out plain, each mode's
# with SIGNOFF_MODE set to it, as sign-off reads them. The lane adds the flow's parasitics, its LEF and its
# Liberty at each corner. The top adds its LEF and Liberty (scripts/top_views.mk) and, for timing through the
# lanes, sign-off's parasitics of both levels at each corner, the lane's netlist and the list of its
# instances, so its hand-off waits for both sign-off runs.
HANDOFF := build/handoff
TOP_VIEWS = $(BUILD)/emi_scan/views
TOP_VIEW_CORNERS := slow fast typ
HANDOFF_VIEWS_emi_lane = $(LANE_VIEWS)/emi_lane.lef $(HANDOFF_LANE_LIBS)
HANDOFF_VIEWS_emi_scan = $(addprefix $(TOP_VIEWS)/,emi_scan.lef emi_scan_lanes.txt emi_lane.v \
  $(foreach corner,$(TOP_VIEW_CORNERS),emi_scan_$(corner).lib emi_scan_$(corner).spef emi_lane_$(corner).spef))
# the lane's Liberty views of the hand-off: written as the views that the top was built with, from the same
# database and parasitics without the drivers, but from the func constraints as sign-off reads them
# (scan_en held at 0), in a flow variant of their own so that the top's inputs do not change
HANDOFF_LANE_DIR = $(BUILD)/emi_lane/orfs/results/ihp-sg13g2/emi_lane/handoff
HANDOFF_LANE_LIBS = $(addprefix $(HANDOFF_LANE_DIR)/,emi_lane_slow.lib emi_lane_fast.lib emi_lane_typ.lib)
$(HANDOFF_LANE_LIBS) &: $(LANE_VIEWS)/6_final.odb $(LANE_VIEWS)/6_final.spef constraints/emi_lane_func.sdc \
    flow/write_handoff_sdc.tcl
	rm -rf $(HANDOFF_LANE_DIR) && mkdir -p $(HANDOFF_LANE_DIR)
	cp $(LANE_VIEWS)/6_final.odb $(HANDOFF_LANE_DIR)/6_handoff.odb
	cp $(LANE_VIEWS)/6_final.spef $(HANDOFF_LANE_DIR)/6_handoff.spef
	SIGNOFF_MODE=func ODB=$(LANE_VIEWS)/6_final.odb SDC=constraints/emi_lane_func.sdc OUT=$(HANDOFF_LANE_DIR)/func.sdc \
	  LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_emi_lane)" \
	  $(PNR) -exit flow/write_handoff_sdc.tcl > $(HANDOFF_LANE_DIR)/func.log 2>&1
	grep -q "set_case_analysis 0 .*scan_en" $(HANDOFF_LANE_DIR)/func.sdc
	grep -v set_driving_cell $(HANDOFF_LANE_DIR)/func.sdc > $(HANDOFF_LANE_DIR)/6_handoff.sdc
	$(foreach corner,slow fast typ,$(call ORFS,emi_lane) FLOW_VARIANT=handoff do-generate_abstract \
	  ABSTRACT_SOURCE=6_handoff CORNERS=$(corner) &&) true
	$(foreach lib,$(HANDOFF_LANE_LIBS),test -s $(lib) &&) true

HANDOFF_SPEF_emi_lane = $(call RESULTS,emi_lane)/6_final.spef
HANDOFF_SPEF_emi_scan =
define handoff_rule
$(HANDOFF)/$(1)/SHA256SUMS: $(call FINAL,$(1))/6_final.gds $(call FINAL,$(1))/6_final.def $(SDC_MODES_$(1)) \
    $(HANDOFF_VIEWS_$(1)) flow/write_handoff_sdc.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(call FINAL,$(1))/6_final.gds $$(@D)/$(1).gds
	cp $(call FINAL,$(1))/6_final.v $$(@D)/$(1).v
	$$(foreach spef,$(HANDOFF_SPEF_$(1)),cp $$(spef) $$(@D)/$(1).spef &&) true
	$$(foreach view,$(HANDOFF_VIEWS_$(1)),cp $$(view) $$(@D)/$$(notdir $$(view)) &&) true
	$$(foreach mode,func shift,SIGNOFF_MODE=$$(mode) ODB=$(call FINAL,$(1))/6_final.odb SDC=constraints/$(1)_$$(mode).sdc \
	  OUT=$$(@D)/$(1)_$$(mode).sdc LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_$(1)) $(VIEW_SLOW_LIBS_$(1))" \
	  $(PNR) -exit flow/write_handoff_sdc.tcl > $$(@D)/$(1)_$$(mode).log 2>&1 && test -s $$(@D)/$(1)_$$(mode).sdc &&) true
	grep -q "set_case_analysis 0 .*scan_en" $$(@D)/$(1)_func.sdc
	rm -f $$(@D)/*.log
	cd $$(@D) && sha256sum $$$$(ls | grep -v SHA256SUMS) > SHA256SUMS
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/SHA256SUMS)

# pictures of the finished layouts for the documents
IMAGE_WIDTH_emi_lane := 600
IMAGE_WIDTH_emi_scan := 1600
LEVEL_LEFS_emi_lane = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_emi_lane)
LEVEL_LEFS_emi_scan = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_emi_scan) $(VIEW_LEFS_emi_scan)
define image_rule
doc/images/$(1).png: $(call FINAL,$(1))/6_final.def scripts/layout_image.tcl scripts/mark_image.py
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$$(LEVEL_LEFS_$(1))" DEF=$$< IMAGE=$$@ WIDTH=$(IMAGE_WIDTH_$(1)) \
	  MARKS=$(BUILD)/$(1)/spare_clusters.txt \
	  $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(BUILD)/$(1)/image.log 2>&1 || { tail $(BUILD)/$(1)/image.log; exit 1; }
	python3 scripts/mark_image.py $$@ $(BUILD)/$(1)/spare_clusters.txt
endef
$(foreach level,$(LEVELS),$(eval $(call image_rule,$(level))))

.PHONY: images
images: doc/images/emi_lane.png doc/images/emi_scan.png

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# continuous integration: the lane through global placement with its checks and its proof, the top placed
# on the views of the finished lane, sign-off's early checks on both, and the floorplan and scan targets
ci: $(BUILD)/emi_lane/stage_3_3_place_gp.log $(BUILD)/emi_lane/equiv/report.json \
    $(BUILD)/emi_lane/early.done $(BUILD)/emi_scan/early.done \
    $(BUILD)/emi_lane/check_floorplan_3_3_place_gp.log $(BUILD)/emi_scan/check_floorplan_3_place.log

$(BUILD)/emi_lane/early.done: $(call RESULTS,emi_lane)/3_3_place_gp.def $(SDC_MODES_emi_lane) signoff/emi_lane$(GRADE).toml
	signoff run signoff/emi_lane$(GRADE).toml --early $< > $(BUILD)/emi_lane/early.log 2>&1 || { tail -20 $(BUILD)/emi_lane/early.log; exit 1; }
	tail -1 $(BUILD)/emi_lane/early.log
	touch $@

$(BUILD)/emi_scan/early.done: $(call RESULTS,emi_scan)/3_place.def $(SDC_MODES_emi_scan) signoff/emi_scan$(GRADE).toml $(LANE_VIEW_FILES)
	signoff run signoff/emi_scan$(GRADE).toml --early $< > $(BUILD)/emi_scan/early.log 2>&1 || { tail -20 $(BUILD)/emi_scan/early.log; exit 1; }
	tail -1 $(BUILD)/emi_scan/early.log
	touch $@

# the checks seen to fail on the bad inputs of tests/cases
CASES := $(BUILD)/cases
check-cases: $(call RESULTS,emi_scan)/3_place.def $(call RESULTS,emi_lane)/3_3_place_gp.odb $(call RESULTS,emi_lane)/3_place.odb
	@mkdir -p $(CASES)
	LEVEL=emi_scan DEF=$(call RESULTS,emi_scan)/3_place.def LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_emi_scan) $(VIEW_LEFS_emi_scan)" \
	  SETTINGS="$(FLOORPLAN_SETTINGS_emi_scan) tests/cases/check_floorplan/bad_settings.mk" \
	  SYNTH_AREA=$$(awk '$$1 == "area" {print $$2}' $(BUILD)/emi_scan/synth/results.txt) \
	  LANE_SYNTH_AREA=$$(awk '$$1 == "area" {print $$2}' $(BUILD)/emi_lane/synth/results.txt) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(CASES)/floorplan.log 2>&1; test $$? -eq 1
	grep "FAIL routing layers are Metal2 to TopMetal1" $(CASES)/floorplan.log
	grep -c "leaves the top column" $(CASES)/floorplan.log
	LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_emi_scan) $(VIEW_LEFS_emi_scan)" DEF=$(call RESULTS,emi_scan)/3_place.def \
	  BAD_DEF=$(CASES)/spare_in_use.def $(OPENROAD) -no_splash -exit tests/cases/check_floorplan/spare_in_use.tcl \
	  > $(CASES)/spare_in_use_edit.log 2>&1 || { tail $(CASES)/spare_in_use_edit.log; exit 1; }
	grep -E "^spare .* in use on .*, off its chain" $(CASES)/spare_in_use_edit.log
	LEVEL=emi_scan DEF=$(CASES)/spare_in_use.def LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_emi_scan) $(VIEW_LEFS_emi_scan)" \
	  SETTINGS="$(FLOORPLAN_SETTINGS_emi_scan)" SYNTH_AREA=$$(awk '$$1 == "area" {print $$2}' $(BUILD)/emi_scan/synth/results.txt) \
	  LANE_SYNTH_AREA=$$(awk '$$1 == "area" {print $$2}' $(BUILD)/emi_lane/synth/results.txt) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(CASES)/spare_in_use.log 2>&1; test $$? -eq 1
	grep -E "^FAIL spare flop spare_.* is in use .* stands on no chain" $(CASES)/spare_in_use.log
	grep -E "^FAIL 1 spare flops stand on no chain" $(CASES)/spare_in_use.log
	ODB=$(call RESULTS,emi_lane)/3_3_place_gp.odb SDC=tests/cases/check_stage/bad_constraints.sdc PLATFORM_DIR=$(KIT_PLATFORM) \
	  STAGE_KIND=global SLOW_LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_emi_lane)" \
	  FAST_LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS_emi_lane)" \
	  $(PNR) -exit flow/check_stage.tcl > $(CASES)/constraints.log 2>&1 || true
	grep -E "not found|does nothing" $(CASES)/constraints.log
	grep -E "unconstrained endpoints" $(CASES)/constraints.log
	ODB=$(call RESULTS,emi_lane)/3_place.odb DAMAGED=$(abspath $(CASES))/damaged.odb $(PNR) -exit tests/cases/check_stage/damage.tcl \
	  > $(CASES)/damage.log 2>&1
	ODB=$(CASES)/damaged.odb SDC=constraints/emi_lane_func.sdc PLATFORM_DIR=$(KIT_PLATFORM) STAGE_KIND=legal \
	  SLOW_LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_emi_lane)" \
	  FAST_LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS_emi_lane)" \
	  $(PNR) -exit flow/check_stage.tcl > $(CASES)/damaged.log 2>&1; test $$? -eq 1
	grep -E "FAULT macro .* overlaps" $(CASES)/damaged.log
	grep -E "FAULT macro .* off the manufacturing grid" $(CASES)/damaged.log
	grep -E "FAULT .* supply pins are on no supply net" $(CASES)/damaged.log
	@echo "check-cases: every check failed on its bad input"

clean-flow:
	rm -rf $(BUILD)

# landing checks: sign-off's source checks on both levels, the alignment simulation, then the flow
SIGNOFF_SOURCE := build/signoff-source
.PHONY: test signoff-source proofs
# the flow runs beside the simulations in a make of its own, since the layout flow's steps must run in order
test:
	$(MAKE) --no-print-directory ci & flow=$$!; \
	$(MAKE) --no-print-directory signoff-source align-verilator proofs counter-saturation counter-saturation-bad \
	  fft-delay fft-delay-bad top-merge top-merge-bad front-test front-bad back-test back-bad; status=$$?; \
	wait $$flow && exit $$status

# the proofs that settle surviving mutants, each also seen to fail on a mutant that reaches an output
proofs:
	$(MAKE) --no-print-directory -f tests/proofs/proofs.mk proofs proofs-bad

signoff-source:
	signoff run signoff/emi_scan$(GRADE).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_SOURCE)/emi_scan -j 8
	signoff run signoff/emi_lane$(GRADE).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_SOURCE)/emi_lane -j 8

# sign-off: both levels to GDS, sign-off of the lane and then of the top, the hand-off views (the top's read
# sign-off's parasitics) and the project's own checks on the finished layouts; every part runs, and the target
# fails if any part failed
OWN_CHECKS := check-flat_timing check-clock_domain check-hold_buffers check-utilization check-ir_drop_sum \
  check-bus_table check-scan_flush check-align_netlist check-reset_states correlate-views fill-timing gate-sdf
SIGNOFF_JOBS := 8
SIGNOFF_RELEASE ?= --release
.PHONY: signoff decks
signoff: final images
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}$(GRADE).toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff || { echo "FAILED handoff"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

# the kit's whole DRC deck, extra and density rules included, on each level's final GDS; outside the landing
# checks, after make signoff, since the top's run finds the lane's passing run in build/signoff/emi_lane
decks: final
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}$(GRADE).decks.toml --only drc -j $(SIGNOFF_JOBS) --out build/decks/$$level || status=1; \
	done; \
	exit $$status

# the project's own checks on the finished layouts, each with a case on a bad input
include $(wildcard scripts/*.mk)
