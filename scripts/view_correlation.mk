# port timing of the top's Liberty view against the flat run
# the flat run reads both netlists with sign-off's parasitics; the view stands in a wrapper of the same ports.
# Both read the mode's constraints with their drivers and loads. rst_n and reg_rst_n are left out: they are
# bounded by a maximum delay from the pin alone and have no setup or hold relation to a clock edge. scan_en
# and test_mode are held by case analysis in both modes, and the upper half of reg_wdata is never read.
VIEW_DIR ?= $(HANDOFF)/emi_scan
VIEW_RUNS := $(FLAT_TIMING)/views
VIEW_ABSOLUTE := 0.020
VIEW_RELATIVE := 0.02
VIEW_LEFT_OUT := rst_n reg_rst_n
VIEW_UNTIMED := scan_en test_mode $(foreach bit,16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,reg_wdata[$(bit)])
VIEW_SCRIPTS := scripts/view_ports.tcl scripts/view_correlation.py scripts/flat_load.tcl

# one session: $(1) flat or view, $(2) mode, $(3) corner, $(4) table, $(5) settings that replace the usual ones
view_session = rm -f $(4); $(call flat_env,$(2),$(3)) ROLE=$(1) VIEW=$(VIEW_DIR)/emi_scan_$(3).lib OUT=$(4) $(5) \
  $(PNR) -threads $(THREADS) -no_splash -exit scripts/view_ports.tcl > $(4:.txt=.log) 2>&1 || status=$$?;
view_compare = python3 scripts/view_correlation.py --absolute $(VIEW_ABSOLUTE) --relative $(VIEW_RELATIVE) \
  --leave-out $(VIEW_LEFT_OUT) --untimed $(foreach port,$(VIEW_UNTIMED),'$(port)') --

.PHONY: correlate-views correlate-views-bad

correlate-views: $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_RUNS) $(FLAT_CHECKS)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach role,flat view, \
	  $(call view_session,$(role),$(mode),$(corner),$(VIEW_RUNS)/$(role)_$(mode)_$(corner).txt)))) \
	$(view_compare) $(foreach run,func_slow func_fast shift_slow shift_fast,$(run):$(VIEW_RUNS)/flat_$(run).txt:$(VIEW_RUNS)/view_$(run).txt) \
	  > $(FLAT_CHECKS)/view_correlation.rpt || status=$$?; \
	grep -h -E "^FAULT" $(VIEW_RUNS)/*.log; \
	grep -E "^(FIGURE|PASS|FAIL|FAULT|MISS)" $(FLAT_CHECKS)/view_correlation.rpt; \
	exit $$status

# the check on bad inputs: the fast view read at the slow corner, and a view that is not there
VIEW_BAD := $(VIEW_RUNS)/bad
correlate-views-bad: $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_BAD)
	status=0; $(call view_session,flat,func,slow,$(VIEW_BAD)/flat_func_slow.txt) test $$status = 0
	status=0; $(call view_session,view,func,slow,$(VIEW_BAD)/wrong_corner.txt,VIEW=$(VIEW_DIR)/emi_scan_fast.lib) test $$status = 0
	status=0; $(view_compare) func_slow:$(VIEW_BAD)/flat_func_slow.txt:$(VIEW_BAD)/wrong_corner.txt \
	  > $(VIEW_BAD)/wrong_corner.rpt || status=$$?; test $$status = 1
	grep -E "^FAIL func_slow: [1-9][0-9]* figures? outside the tolerance" $(VIEW_BAD)/wrong_corner.rpt
	status=0; $(call view_session,view,func,slow,$(VIEW_BAD)/absent.txt,VIEW=$(VIEW_BAD)/absent/emi_scan_slow.lib) \
	  test $$status = 2
	grep -E "^FAULT missing file $(VIEW_BAD)/absent/emi_scan_slow.lib" $(VIEW_BAD)/absent.log
	status=0; $(view_compare) func_slow:$(VIEW_BAD)/flat_func_slow.txt:$(VIEW_BAD)/absent.txt \
	  > $(VIEW_BAD)/absent.rpt || status=$$?; test $$status = 2
	grep -E "^FAULT missing table $(VIEW_BAD)/absent.txt" $(VIEW_BAD)/absent.rpt
	@echo "correlate-views-bad: the check failed on the view of the wrong corner and on a missing view"
