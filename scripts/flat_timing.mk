# flat timing of both levels and the clock domain
# the final netlists of both levels are read together with sign-off's parasitics of each level, one
# corner a session, since latencies of one corner would reach the other's port delays
SIGNOFF_OUT_emi_lane ?= build/signoff/emi_lane
SIGNOFF_OUT_emi_scan ?= build/signoff/emi_scan
INSERTION_LIMIT ?= 5.1
SKEW_LIMIT ?= 0.7
FLAT_TIMING := build/flat_timing
FLAT_CHECKS := build/checks
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C
FLAT_LIBS_slow = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(sort $(MACRO_SLOW_LIBS_emi_lane) $(MACRO_SLOW_LIBS_emi_scan))
FLAT_LIBS_fast = $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(sort $(MACRO_FAST_LIBS_emi_lane) $(MACRO_FAST_LIBS_emi_scan))
FLAT_SCRIPTS := scripts/flat_load.tcl scripts/flat_timing.tcl scripts/clock_domain.tcl

# the flow's netlists leave out the antenna diodes; sign-off's own export of a layout keeps them
FLAT_NETLIST_emi_lane ?= $(call RESULTS,emi_lane)/6_final.v
FLAT_NETLIST_emi_scan ?= $(call FINAL,emi_scan)/6_final.v

# $(1) mode, $(2) corner
flat_env = MODE=$(1) CORNER=$(2) LIBS="$(FLAT_LIBS_$(2))" \
  LANE_NETLIST=$(FLAT_NETLIST_emi_lane) TOP_NETLIST=$(FLAT_NETLIST_emi_scan) \
  LANE_SPEF=$(SIGNOFF_OUT_emi_lane)/parasitics/$(FLAT_CORNER_$(2)).spef \
  TOP_SPEF=$(SIGNOFF_OUT_emi_scan)/parasitics/$(FLAT_CORNER_$(2)).spef \
  SDC=constraints/emi_scan_$(1).sdc LANE_SDC=constraints/emi_lane_$(1).sdc \
  INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT)

# one session: $(1) script, $(2) mode, $(3) corner, $(4) log, $(5) settings that replace the usual ones;
# a failing session only keeps its exit status (1 for a missed limit, 2 where the check could not run), so
# that every session reports
flat_session = $(call flat_env,$(2),$(3)) $(5) $(PNR) -threads $(THREADS) -no_splash -exit scripts/$(1).tcl \
  > $(4) 2>&1 || status=$$?;

# the report keeps the results and the names that the constraints failed to match
define flat_report
	@grep -h -E "^(FIGURE|PASS|FAIL|FAULT|PATH|PIN|NOTE)|$(UNMATCHED)|^Error" $(1) > $(2)
	@grep -E "^(PASS|FAIL|FAULT)|$(UNMATCHED)|^Error" $(2) || true
	@! grep -q -E "$(UNMATCHED)" $(2)
endef

.PHONY: check-flat_timing check-flat_timing-bad check-clock_domain check-clock_domain-bad

check-flat_timing: $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT_TIMING) $(FLAT_CHECKS)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call flat_session,flat_timing,$(mode),$(corner),$(FLAT_TIMING)/flat_timing_$(mode)_$(corner).log))) \
	echo $$status > $(FLAT_TIMING)/flat_timing.status
	$(call flat_report,$(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_TIMING)/flat_timing_$(mode)_$(corner).log)),$(FLAT_CHECKS)/flat_timing.rpt)
	@test "$$(cat $(FLAT_TIMING)/flat_timing.status)" = 0

check-clock_domain: $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT_TIMING) $(FLAT_CHECKS)
	@status=0; \
	$(foreach corner,slow fast,$(call flat_session,clock_domain,func,$(corner),$(FLAT_TIMING)/clock_domain_$(corner).log)) \
	echo $$status > $(FLAT_TIMING)/clock_domain.status
	$(call flat_report,$(foreach corner,slow fast,$(FLAT_TIMING)/clock_domain_$(corner).log),$(FLAT_CHECKS)/clock_domain.rpt)
	@test "$$(cat $(FLAT_TIMING)/clock_domain.status)" = 0

# the checks on bad inputs: a clock that leaves too little of the cycle, parasitics that are not there, and
# parasitics cut short (a copy of the top's that ends after 1,000 nets); then a skew limit that no tree meets
FLAT_BAD := $(FLAT_TIMING)/bad
check-flat_timing-bad: $(FLAT_SCRIPTS) tests/cases/flat_timing/tight_clock.sdc
	@mkdir -p $(FLAT_BAD)
	status=0; $(call flat_session,flat_timing,func,slow,$(FLAT_BAD)/tight_clock.log,SDC=tests/cases/flat_timing/tight_clock.sdc) \
	  test $$status = 1
	grep -E "^FAIL setup_func_slow worst slack -[0-9.]+ ns, [1-9][0-9]* failing endpoints" $(FLAT_BAD)/tight_clock.log
	status=0; $(call flat_session,flat_timing,func,slow,$(FLAT_BAD)/no_parasitics.log,SIGNOFF_OUT_emi_lane=$(FLAT_BAD)/absent \
	  LANE_SPEF=$(FLAT_BAD)/absent/parasitics/$(FLAT_CORNER_slow).spef) test $$status = 2
	grep -E "^FAULT missing file $(FLAT_BAD)/absent/parasitics/$(FLAT_CORNER_slow).spef" $(FLAT_BAD)/no_parasitics.log
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(SIGNOFF_OUT_emi_scan)/parasitics/$(FLAT_CORNER_slow).spef \
	  > $(FLAT_BAD)/cut_short.spef
	status=0; $(call flat_session,flat_timing,func,slow,$(FLAT_BAD)/cut_short.log,TOP_SPEF=$(FLAT_BAD)/cut_short.spef) \
	  test $$status = 2
	grep -E "^FAULT [1-9][0-9]* nets with loads have no parasitics" $(FLAT_BAD)/cut_short.log
	rm -f $(FLAT_BAD)/cut_short.spef
	@echo "check-flat_timing-bad: the check failed on the short clock, the missing and the cut parasitics"

check-clock_domain-bad: $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT_BAD)
	status=0; $(call flat_session,clock_domain,func,slow,$(FLAT_BAD)/skew_limit.log,SKEW_LIMIT=0.01) test $$status = 1
	grep -E "^FAIL skew_slow [0-9.]+ ns against 0.01 ns" $(FLAT_BAD)/skew_limit.log
	@echo "check-clock_domain-bad: the check failed on a skew limit of 0.01 ns"
