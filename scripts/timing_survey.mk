# timing survey: the setup paths below a target margin in each level, alone and flat, split into logic, wire
# and clock skew, by unit and by cause; a report for choosing changes, with no limit of its own
# the target margins leave room for the metal fill (about 0.3 ns in the lane and 0.13 ns in the top at the
# slow corner in release 1.3) above the 0.1 ns asked of timing with fill
SURVEY := build/timing_survey
SURVEY_MARGIN_emi_lane := 0.4
SURVEY_MARGIN_emi_scan := 0.25
SURVEY_MARGIN_flat := 0.4
SURVEY_COUNT := 5000
SURVEY_WORST := 10
SURVEY_SCRIPTS := scripts/timing_survey.tcl scripts/timing_survey.py scripts/level_load.tcl scripts/flat_load.tcl
SURVEY_RUNS := $(foreach level,$(LEVELS) flat,$(foreach mode,func shift,$(level)_$(mode)_slow))

# $(1) level, $(2) mode; each log ends with the session's exit status
survey_level = rm -f $(SURVEY)/$(1)_$(2)_slow.tsv; LEVEL=$(1) MODE=$(2) CORNER=slow LIBS="$(FILL_LIBS_$(1)_slow)" \
  ODB=$(SIGNOFF_OUT_$(1))/layout/final.odb SPEF=$(SIGNOFF_OUT_$(1))/parasitics/$(FLAT_CORNER_slow).spef \
  SDC=constraints/$(1)_$(2).sdc MARGIN=$(SURVEY_MARGIN_$(1)) COUNT=$(SURVEY_COUNT) PATHS=$(SURVEY)/$(1)_$(2)_slow.tsv \
  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/timing_survey.tcl > $(SURVEY)/$(1)_$(2)_slow.log 2>&1; \
  echo "EXIT $$?" >> $(SURVEY)/$(1)_$(2)_slow.log;
survey_flat = rm -f $(SURVEY)/flat_$(1)_slow.tsv; $(call flat_env,$(1),slow) LEVEL=flat MARGIN=$(SURVEY_MARGIN_flat) \
  COUNT=$(SURVEY_COUNT) PATHS=$(SURVEY)/flat_$(1)_slow.tsv \
  $(PNR) -threads $(THREADS) -no_splash -exit scripts/timing_survey.tcl > $(SURVEY)/flat_$(1)_slow.log 2>&1; \
  echo "EXIT $$?" >> $(SURVEY)/flat_$(1)_slow.log;

.PHONY: timing-survey timing-survey-bad
timing-survey: $(SURVEY_SCRIPTS)
	@mkdir -p $(SURVEY)
	@$(foreach level,$(LEVELS),$(foreach mode,func shift,$(call survey_level,$(level),$(mode))))
	@$(foreach mode,func shift,$(call survey_flat,$(mode)))
	@status=0; for run in $(SURVEY_RUNS); do \
	  grep -q "^EXIT 0$$" $(SURVEY)/$$run.log || { echo "FAULT the survey of $$run stopped, see $(SURVEY)/$$run.log"; \
	    grep -h "^FAULT" $(SURVEY)/$$run.log; status=2; }; \
	done; test $$status = 0
	python3 scripts/timing_survey.py --worst $(SURVEY_WORST) --rst $(SURVEY)/timing_survey.rst \
	  $(foreach run,$(SURVEY_RUNS),$(run)=$(SURVEY)/$(run).tsv) | tee $(SURVEY)/figures.txt

# the survey must stop on parasitics that are not there and on a table it cannot read
timing-survey-bad: $(SURVEY_SCRIPTS)
	@mkdir -p $(SURVEY)/bad
	status=0; LEVEL=emi_lane MODE=func CORNER=slow LIBS="$(FILL_LIBS_emi_lane_slow)" \
	  ODB=$(SIGNOFF_OUT_emi_lane)/layout/final.odb SPEF=$(SURVEY)/bad/absent.spef SDC=constraints/emi_lane_func.sdc \
	  MARGIN=0.4 COUNT=10 PATHS=$(SURVEY)/bad/absent.tsv $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/timing_survey.tcl > $(SURVEY)/bad/absent.log 2>&1 || status=$$?; test $$status = 2
	grep -E "^FAULT missing file $(SURVEY)/bad/absent.spef" $(SURVEY)/bad/absent.log
	printf 'slack\tstart\tend\n0.1\ta\tb\n' > $(SURVEY)/bad/short.tsv
	! python3 scripts/timing_survey.py bad=$(SURVEY)/bad/short.tsv > $(SURVEY)/bad/short.log 2>&1
	grep -E "^FAULT .*short.tsv has no header line" $(SURVEY)/bad/short.log
	@echo "timing-survey-bad: the survey stopped on both bad inputs"
