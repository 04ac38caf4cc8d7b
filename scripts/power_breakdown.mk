# power of each level by class, by unit and by register group, from sign-off's own files
# the top's table needs the lane's folder beside it, since each lane counts with its own run
POWER_SIGNOFF ?= build/signoff
POWER_CHECKS ?= build/checks
POWER_BAD := $(POWER_CHECKS)/power_breakdown_bad

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(POWER_CHECKS)
	$(foreach level,$(LEVELS),python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/$(level) \
	  > $(POWER_CHECKS)/power_breakdown_$(level).rst || { rm -f $(POWER_CHECKS)/power_breakdown_$(level).rst; exit 1; };)

# damaged copies of the lane's folder: a truncated power table and a missing activity file must both fail
power-breakdown-bad: scripts/power_breakdown.py
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@source=$$(realpath $(POWER_SIGNOFF)/emi_lane); \
	for case in truncated unannotated; do \
	  mkdir -p $(POWER_BAD)/$$case/emi_lane/power; \
	  ln -s $$source/report.json $$source/layout $(POWER_BAD)/$$case/emi_lane/; \
	  ln -s $$source/power/power.tcl $$source/power/macro*.lib $(POWER_BAD)/$$case/emi_lane/power/; \
	done; \
	head -n 100000 $$source/power/instances.tsv > $(POWER_BAD)/truncated/emi_lane/power/instances.tsv; \
	ln -s $$source/activity $(POWER_BAD)/truncated/emi_lane/; \
	ln -s $$source/power/instances.tsv $(POWER_BAD)/unannotated/emi_lane/power/
	@for case in truncated unannotated; do \
	  if python3 scripts/power_breakdown.py $(POWER_BAD)/$$case/emi_lane > $(POWER_BAD)/$$case.rst 2> $(POWER_BAD)/$$case.log; then \
	    echo "power-breakdown-bad: the $$case copy passed"; exit 1; \
	  fi; \
	  grep -q '^power_breakdown: ' $(POWER_BAD)/$$case.log || { cat $(POWER_BAD)/$$case.log; exit 1; }; \
	  echo "$$case: $$(cat $(POWER_BAD)/$$case.log)"; \
	done
