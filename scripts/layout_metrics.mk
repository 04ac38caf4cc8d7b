# hold buffers, utilization and the summed IR drop of the finished layouts
METRICS_REPORTS := build/checks
SIGNOFF_OUT_emi_lane ?= build/signoff/emi_lane
SIGNOFF_OUT_emi_scan ?= build/signoff/emi_scan

# the specification's limits
HOLD_BUFFER_LIMIT_PCT := 10
IR_DROP_LIMIT_PCT := 3.0
# the outline was derived for 52% from the areas at RTL freeze, in whole rows and sites. Later netlists
# move the synthesized area by a few percent, and 3 points is about 6% of it, so the starting figure
# passes within 3 points. Past that the outline must be derived again.
UTILIZATION_TARGET_PCT := 52
UTILIZATION_TOLERANCE_PCT := 3

# $(1) check, $(2) level, $(3) log, $(4) more of the environment
define layout_metrics_run
CHECK=$(1) LEVEL=$(2) ODB=$(call FINAL,$(2))/6_final.odb SYNTH_RESULTS=$(BUILD)/$(2)/synth/results.txt \
  HOLD_BUFFER_LIMIT_PCT=$(HOLD_BUFFER_LIMIT_PCT) UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) \
  UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) $(4) $(PNR) -exit scripts/layout_metrics.tcl > $(3) 2>&1
endef

# the lane runs first, and the top's run adds four lanes from the lane's figures. Both always run, and the
# check fails if either failed.
# $(1) check, $(2) folder of the logs, $(3) more of the environment
define layout_metrics_levels
	@mkdir -p $(2)
	@status=0; \
	$(call layout_metrics_run,$(1),emi_lane,$(2)/$(1)_emi_lane.log,$(3)); \
	grep -q "^CHECK PASS" $(2)/$(1)_emi_lane.log || status=1; \
	$(call layout_metrics_run,$(1),emi_scan,$(2)/$(1)_emi_scan.log,LANE_FIGURES=$(2)/$(1)_emi_lane.log $(3)); \
	grep -q "^CHECK PASS" $(2)/$(1)_emi_scan.log || status=1; \
	grep -hE "^(FIGURE|PASS|FAIL|CHECK)" $(2)/$(1)_emi_lane.log $(2)/$(1)_emi_scan.log > $(2)/$(1).rpt; \
	cat $(2)/$(1).rpt; \
	exit $$status
endef

LAYOUT_METRICS_INPUTS = $(call RESULTS,emi_lane)/6_final.odb $(call FINAL,emi_scan)/6_final.odb scripts/layout_metrics.tcl

.PHONY: check-hold_buffers check-hold_buffers-bad check-utilization check-utilization-bad check-ir_drop_sum \
  check-ir_drop_sum-bad
check-hold_buffers: $(LAYOUT_METRICS_INPUTS)
	$(call layout_metrics_levels,hold_buffers,$(METRICS_REPORTS))

check-utilization: $(LAYOUT_METRICS_INPUTS) $(BUILD)/emi_lane/synth/results.txt $(BUILD)/emi_scan/synth/results.txt
	$(call layout_metrics_levels,utilization,$(METRICS_REPORTS))

# the bad cases: a limit tighter than the design meets, and synthesis results without their area
METRICS_CASES := $(METRICS_REPORTS)/cases/layout_metrics
check-hold_buffers-bad: $(LAYOUT_METRICS_INPUTS)
	! $(MAKE) --no-print-directory check-hold_buffers METRICS_REPORTS=$(METRICS_CASES) HOLD_BUFFER_LIMIT_PCT=1
	grep -E "^FAIL hold_buffers_emi_lane .* not under 1%" $(METRICS_CASES)/hold_buffers.rpt
	grep -E "^FAIL hold_buffers .* not under 1%" $(METRICS_CASES)/hold_buffers.rpt

check-utilization-bad: $(LAYOUT_METRICS_INPUTS) tests/cases/layout_metrics/results_without_area.txt
	! $(MAKE) --no-print-directory check-utilization METRICS_REPORTS=$(METRICS_CASES) UTILIZATION_TARGET_PCT=40
	grep -E "^FAIL utilization .* against 40%, more than 3 points off" $(METRICS_CASES)/utilization.rpt
	@mkdir -p $(METRICS_CASES)
	$(call layout_metrics_run,utilization,emi_lane,$(METRICS_CASES)/no_area.log,\
	  SYNTH_RESULTS=tests/cases/layout_metrics/results_without_area.txt); test $$? -ne 0
	grep -E "^CHECK FAIL: no area in tests/cases/layout_metrics/results_without_area.txt" $(METRICS_CASES)/no_area.log

# IR drop: each level within its share of its limits file, the two levels' drops added per rail; each
# report must carry the name of the level's sign-off configuration
IR_NAME_emi_lane ?= emi_lane$(GRADE)
IR_NAME_emi_scan ?= emi_scan$(GRADE)
ir_drop_sum_run = python3 scripts/ir_drop_sum.py --limit-pct $(IR_DROP_LIMIT_PCT) \
  --level $(IR_NAME_emi_lane) $(SIGNOFF_OUT_emi_lane) signoff/emi_lane$(GRADE).limits.toml \
  --level $(3) $(1) signoff/emi_scan$(GRADE).limits.toml > $(2) 2>&1
check-ir_drop_sum: scripts/ir_drop_sum.py
	@mkdir -p $(METRICS_REPORTS)
	@$(call ir_drop_sum_run,$(SIGNOFF_OUT_emi_scan),$(METRICS_REPORTS)/ir_drop_sum.rpt,$(IR_NAME_emi_scan)); \
	status=$$?; cat $(METRICS_REPORTS)/ir_drop_sum.rpt; exit $$status

# the bad cases: a top whose VSS log has lost its IR report, a limit tighter than the drops, and a top's
# report of another configuration (the cases carry the name emi_scan)
check-ir_drop_sum-bad: scripts/ir_drop_sum.py
	@mkdir -p $(METRICS_CASES)
	! $(call ir_drop_sum_run,tests/cases/ir_drop_sum/damaged,$(METRICS_CASES)/ir_drop_damaged.rpt,emi_scan)
	grep -E "^CHECK FAIL: .*damaged/ir/VSS.log has no IR report" $(METRICS_CASES)/ir_drop_damaged.rpt
	! $(call ir_drop_sum_run,tests/cases/ir_drop_sum/top,$(METRICS_CASES)/ir_drop_other.rpt,emi_scan_150)
	grep -E "^CHECK FAIL: .*top/report.json is the report of emi_scan, not emi_scan_150" $(METRICS_CASES)/ir_drop_other.rpt
	! $(MAKE) --no-print-directory check-ir_drop_sum METRICS_REPORTS=$(METRICS_CASES) IR_DROP_LIMIT_PCT=0.1 \
	  SIGNOFF_OUT_emi_scan=tests/cases/ir_drop_sum/top IR_NAME_emi_scan=emi_scan
	grep -E "^FAIL ir_drop_VDD .* over 0.1%" $(METRICS_CASES)/ir_drop_sum.rpt
	grep -E "^FAIL ir_drop_VSS .* over 0.1%" $(METRICS_CASES)/ir_drop_sum.rpt
