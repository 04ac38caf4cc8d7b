# timing with the metal fill
# the fill is drawn into the GDS alone, so sign-off's parasitics never see it; here each level is extracted
# again from sign-off's database, once as sign-off does and once with every fill rectangle of the level's
# own top cell added as grounded metal, and both are timed in each mode at the slow and fast corners: each
# level alone from its database, and both levels flat as the flat timing check reads them
FILL_TIMING := build/fill_timing
FILL_RUNS := $(FILL_TIMING)/runs
FILL_CHECKS := build/checks
FILL_SIGNOFF_emi_lane ?= build/signoff/emi_lane
FILL_SIGNOFF_emi_scan ?= build/signoff/emi_scan
FILL_GDS_emi_lane ?= $(call RESULTS,emi_lane)/6_final.gds
FILL_GDS_emi_scan ?= $(call FINAL,emi_scan)/6_final.gds
FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_EROSION := 0.020
FILL_PATHS := 5

# sign-off's corners
# one extraction gives all three, the capacitance scaled through the unit in the header
FILL_SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
FILL_CAP_SCALE_slow_1p08V_125C := 1.12
FILL_CAP_SCALE_fast_1p32V_m40C := 0.88
FILL_CAP_SCALE_typ_1p20V_25C := 1
FILL_CORNER_slow := slow_1p08V_125C
FILL_CORNER_fast := fast_1p32V_m40C
FILL_LIBS_emi_lane_slow = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_emi_lane)
FILL_LIBS_emi_lane_fast = $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS_emi_lane)
FILL_LIBS_emi_scan_slow = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_emi_scan) \
  $(LANE_VIEWS)/emi_lane_slow.lib
FILL_LIBS_emi_scan_fast = $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS_emi_scan) \
  $(LANE_VIEWS)/emi_lane_fast.lib
FILL_SCRIPTS := scripts/fill_boxes.py scripts/fill_extract.tcl scripts/fill_slack.tcl scripts/level_load.tcl scripts/fill_compare.py \
  scripts/flat_load.tcl

# fill list: $(1) level; extraction: $(1) level, $(2) output folder, $(3) fill list if any
# each log ends with the step's exit status, and the outputs of an earlier run are removed first, so that a
# failing step leaves nothing behind to be read; the router cannot read the database that sign-off writes,
# so the open tool extracts, as in sign-off
fill_boxes = rm -f $(FILL_TIMING)/$(1)/fill_boxes.txt; mkdir -p $(FILL_TIMING)/$(1); \
  python3 scripts/fill_boxes.py $(FILL_GDS_$(1)) $(FILL_TIMING)/$(1)/fill_boxes.txt --top $(1) \
  > $(FILL_TIMING)/$(1)/fill_boxes.log 2>&1; echo "EXIT $$?" >> $(FILL_TIMING)/$(1)/fill_boxes.log;
fill_extract = rm -rf $(2); mkdir -p $(2); \
  ODB=$(FILL_SIGNOFF_$(1))/layout/final.odb $(if $(3),FILL=$(3)) VIA_RESISTANCE="$(KIT_VIA_RESISTANCE)" \
  RULES=$(FILL_RULES) OUT_DIR=$(2) CORNER_SCALES="$(foreach corner,$(FILL_SPEF_CORNERS),$(corner) $(FILL_CAP_SCALE_$(corner)))" \
  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/fill_extract.tcl > $(2).log 2>&1; echo "EXIT $$?" >> $(2).log;
FILL_STEP_LOGS := $(foreach level,$(LEVELS),$(addprefix $(FILL_TIMING)/$(level)/,fill_boxes.log bare.log fill.log))

# one session: $(1) level, $(2) mode, $(3) slow or fast, $(4) bare or fill, $(5) path of its log and table
# without extension, $(6) settings that replace the usual ones; the log ends with the session's exit status
# each level alone is timed as sign-off times it, from its database with the open tool; the router's timer
# takes another register as the reference of the port delays and differs from sign-off by up to 0.13 ns. The
# flat run reads both netlists with the router, as the flat timing check does.
fill_level_session = rm -f $(5).tsv; LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(FILL_LIBS_$(1)_$(3))" \
  ODB=$(FILL_SIGNOFF_$(1))/layout/final.odb SPEF=$(FILL_TIMING)/$(1)/$(4)/$(FILL_CORNER_$(3)).spef \
  SDC=constraints/$(1)_$(2).sdc ENDPOINTS=$(5).tsv $(6) \
  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/fill_slack.tcl > $(5).log 2>&1; echo "EXIT $$?" >> $(5).log;
fill_flat_session = rm -f $(5).tsv; $(call flat_env,$(2),$(3)) LEVEL=flat \
  LANE_SPEF=$(FILL_TIMING)/emi_lane/$(4)/$(FILL_CORNER_$(3)).spef TOP_SPEF=$(FILL_TIMING)/emi_scan/$(4)/$(FILL_CORNER_$(3)).spef \
  ENDPOINTS=$(5).tsv $(6) \
  $(PNR) -threads $(THREADS) -no_splash -exit scripts/fill_slack.tcl > $(5).log 2>&1; echo "EXIT $$?" >> $(5).log;

FILL_MODES := func shift
FILL_CORNERS := slow fast
FILL_NAMES := $(foreach level,$(LEVELS) flat,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(level)_$(mode)_$(corner))))
fill_compare = python3 scripts/fill_compare.py --erosion $(FILL_EROSION) --paths $(FILL_PATHS)

.PHONY: fill-timing fill-timing-bad

# the extraction without fill must give sign-off's own parasitics, all but the date in the header
fill-timing: $(FILL_SCRIPTS)
	@mkdir -p $(FILL_RUNS) $(FILL_CHECKS)
	@$(foreach level,$(LEVELS),$(call fill_boxes,$(level)) $(call fill_extract,$(level),$(FILL_TIMING)/$(level)/bare,) \
	  $(call fill_extract,$(level),$(FILL_TIMING)/$(level)/fill,$(FILL_TIMING)/$(level)/fill_boxes.txt))
	@$(foreach level,$(LEVELS),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(foreach kind,bare fill, \
	  $(call fill_level_session,$(level),$(mode),$(corner),$(kind),$(FILL_RUNS)/$(level)_$(mode)_$(corner)_$(kind))))))
	@$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(foreach kind,bare fill, \
	  $(call fill_flat_session,flat,$(mode),$(corner),$(kind),$(FILL_RUNS)/flat_$(mode)_$(corner)_$(kind)))))
	@status=0; \
	$(fill_compare) $(foreach name,$(FILL_NAMES),$(name):$(FILL_RUNS)/$(name)_bare.tsv:$(FILL_RUNS)/$(name)_fill.tsv) \
	  --logs $(FILL_STEP_LOGS) $(foreach name,$(FILL_NAMES),$(FILL_RUNS)/$(name)_bare.log $(FILL_RUNS)/$(name)_fill.log) \
	  --same $(foreach level,$(LEVELS),$(foreach corner,$(FILL_SPEF_CORNERS), \
	    $(FILL_TIMING)/$(level)/bare/$(corner).spef:$(FILL_SIGNOFF_$(level))/parasitics/$(corner).spef)) \
	  > $(FILL_CHECKS)/fill_timing.rpt || status=$$?; \
	grep -E "^(PASS|FAIL|FAULT|NOTE)" $(FILL_CHECKS)/fill_timing.rpt; \
	exit $$status

# the check on bad inputs: a fill list that is not there, parasitics that are empty, the report on those two
# sessions, and a table of slacks with fill that lost 1 ns of setup slack at every endpoint
FILL_BAD := $(FILL_TIMING)/bad
fill-timing-bad: $(FILL_SCRIPTS)
	@mkdir -p $(FILL_BAD)
	$(call fill_extract,emi_lane,$(FILL_BAD)/absent,$(FILL_BAD)/absent.txt)
	grep -E "^FAULT missing file $(FILL_BAD)/absent.txt" $(FILL_BAD)/absent.log
	: > $(FILL_BAD)/empty.spef
	$(call fill_level_session,emi_lane,func,slow,bare,$(FILL_BAD)/empty,SPEF=$(FILL_BAD)/empty.spef)
	grep -E "^FAULT $(FILL_BAD)/empty.spef cannot be read" $(FILL_BAD)/empty.log
	status=0; $(fill_compare) emi_lane_func_slow:$(FILL_BAD)/empty.tsv:$(FILL_BAD)/empty.tsv \
	  --logs $(FILL_BAD)/absent.log $(FILL_BAD)/empty.log > $(FILL_BAD)/faults.rpt || status=$$?; test $$status = 2
	grep -E "^FAULT missing table $(FILL_BAD)/empty.tsv" $(FILL_BAD)/faults.rpt
	grep -E "^FAULT $(FILL_BAD)/absent.log ended with EXIT 2" $(FILL_BAD)/faults.rpt
	$(call fill_level_session,emi_lane,func,slow,bare,$(FILL_BAD)/lane)
	awk -F '\t' -v OFS='\t' '$$1 == "setup" { $$3 = sprintf("%.4f", $$3 - 1) } { print }' $(FILL_BAD)/lane.tsv > $(FILL_BAD)/lost.tsv
	status=0; $(fill_compare) emi_lane_func_slow:$(FILL_BAD)/lane.tsv:$(FILL_BAD)/lost.tsv --logs $(FILL_BAD)/lane.log \
	  > $(FILL_BAD)/lost.rpt || status=$$?; test $$status = 1
	grep -E "^FAIL negative slack with fill: emi_lane_func_slow setup -[0-9.]+ ns, [1-9][0-9]* failing" $(FILL_BAD)/lost.rpt
	@echo "fill-timing-bad: the check failed on the missing fill, the empty parasitics and the lost slack"
