# the worst flat setup and hold paths of each mode and corner, with the level that each end lies in; a report,
# with no limit of its own
FLAT_PATH_COUNT := 10

.PHONY: flat-paths
flat-paths: scripts/flat_paths.tcl $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT_TIMING) $(FLAT_CHECKS)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call flat_session,flat_paths,$(mode),$(corner),$(FLAT_TIMING)/flat_paths_$(mode)_$(corner).log,PATH_COUNT=$(FLAT_PATH_COUNT)))) \
	echo $$status > $(FLAT_TIMING)/flat_paths.status
	$(call flat_report,$(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_TIMING)/flat_paths_$(mode)_$(corner).log)),$(FLAT_CHECKS)/flat_paths.rpt)
	@test "$$(cat $(FLAT_TIMING)/flat_paths.status)" = 0
