# bus table from the routed top
# the lane's database names the registers behind its pins; the top is timed in two sessions, setup and hold
# at the slow corner and hold at the fast corner, each with its own libraries and parasitics
SIGNOFF_OUT_emi_scan ?= build/signoff/emi_scan
BUS_TABLE := build/bus_table
BUS_CHECKS := build/checks
BUS_REPORT := $(BUS_CHECKS)/bus_table.rpt
BUS_ODB = $(call FINAL,emi_scan)/6_final.odb
BUS_LANE_ODB = $(call RESULTS,emi_lane)/6_final.odb
BUS_CORNER_slow := slow_1p08V_125C
BUS_CORNER_fast := fast_1p32V_m40C
BUS_LIBS_slow = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS_emi_scan) $(VIEW_SLOW_LIBS_emi_scan)
BUS_LIBS_fast = $(KIT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS_emi_scan) $(VIEW_FAST_LIBS_emi_scan)
BUS_SOURCES := scripts/bus_table.tcl scripts/bus_table.py constraints/emi_scan_func.sdc

# sign-off's parasitics where both corners are there, else the flow's own extraction
BUS_SIGNOFF_SPEF = $(SIGNOFF_OUT_emi_scan)/parasitics/$(BUS_CORNER_$(1)).spef
BUS_PARASITICS = $(if $(and $(wildcard $(call BUS_SIGNOFF_SPEF,slow)),$(wildcard $(call BUS_SIGNOFF_SPEF,fast))),signoff,flow)
BUS_SPEF = $(if $(filter signoff,$(BUS_PARASITICS)),$(call BUS_SIGNOFF_SPEF,$(1)),$(call FINAL,emi_scan)/6_final.spef)

# the routed databases are read as make final left them, and never rebuilt from here; a session that
# stops puts its FAIL line, or one of its own, in the report named by $(1)
define bus_table_lane
	@mkdir -p $(BUS_TABLE) $(BUS_CHECKS)
	BUS_LEVEL=emi_lane ODB=$(BUS_LANE_ODB) BUS_OUT=$(BUS_TABLE)/lane_stations.tsv \
	  $(PNR) -threads 1 -no_splash -exit scripts/bus_table.tcl > $(BUS_TABLE)/lane.log 2>&1 || \
	  { echo "FAIL the lane's session stopped on $(BUS_LANE_ODB), see $(BUS_TABLE)/lane.log" | tee $(1); exit 1; }
endef

# $(1) corner, $(2) database, $(3) output folder
define bus_table_top
	env -u SIGNOFF_MODE BUS_LEVEL=emi_scan ODB=$(2) LANE_STATIONS=$(BUS_TABLE)/lane_stations.tsv \
	  SDC=constraints/emi_scan_func.sdc SPEF=$(call BUS_SPEF,$(1)) LIBS="$(BUS_LIBS_$(1))" BUS_OUT=$(3)/hops_$(1).tsv \
	  $(PNR) -threads 2 -no_splash -exit scripts/bus_table.tcl > $(3)/$(1).log 2>&1
endef

# $(1) database, $(2) output folder, $(3) report
define bus_table_run
	@mkdir -p $(2)
	{ $(call bus_table_top,slow,$(1),$(2)); } & slow=$$!; \
	$(call bus_table_top,fast,$(1),$(2)); fast=$$?; \
	wait $$slow && test $$fast -eq 0 || \
	{ grep -h "^FAIL" $(2)/slow.log $(2)/fast.log | tee $(3) | grep . || \
	  echo "FAIL the top's sessions stopped on $(1), see $(2)/slow.log and $(2)/fast.log" | tee $(3); exit 1; }
endef

.PHONY: bus-table check-bus_table check-bus_table-bad
bus-table: $(BUS_SOURCES)
	$(call bus_table_lane,$(BUS_TABLE)/generate.log)
	$(call bus_table_run,$(BUS_ODB),$(BUS_TABLE),$(BUS_TABLE)/generate.log)
	python3 scripts/bus_table.py --slow $(BUS_TABLE)/hops_slow.tsv --fast $(BUS_TABLE)/hops_fast.tsv \
	  --parasitics $(BUS_PARASITICS) --csv $(BUS_CHECKS)/bus_table.csv --table doc/bus_table.rst > $(BUS_TABLE)/generate.log \
	  || { grep FAIL $(BUS_TABLE)/generate.log; exit 1; }

check-bus_table: $(BUS_SOURCES)
	@rm -f $(BUS_REPORT)
	$(call bus_table_lane,$(BUS_REPORT))
	$(call bus_table_run,$(BUS_ODB),$(BUS_TABLE),$(BUS_REPORT))
	python3 scripts/bus_table.py --slow $(BUS_TABLE)/hops_slow.tsv --fast $(BUS_TABLE)/hops_fast.tsv \
	  --parasitics $(BUS_PARASITICS) --csv $(BUS_CHECKS)/bus_table.csv --table $(BUS_TABLE)/bus_table.rst \
	  --doc doc/bus_table.rst > $(BUS_REPORT) || { grep FAIL $(BUS_REPORT); exit 1; }
	grep -E "^FIGURE" $(BUS_REPORT)

# the check on bad inputs: a database with one stream wire between two lanes cut, and a copy of the table
# with one length changed
BUS_BAD := $(BUS_TABLE)/bad
check-bus_table-bad: $(BUS_SOURCES) tests/cases/bus_table/cut_wire.tcl tests/cases/bus_table/change_length.awk
	$(call bus_table_lane,$(BUS_BAD).log)
	$(call bus_table_run,$(BUS_ODB),$(BUS_TABLE),$(BUS_BAD).log)
	@mkdir -p $(BUS_BAD)
	ODB=$(BUS_ODB) DAMAGED=$(BUS_BAD)/cut.odb $(PNR) -threads 1 -no_splash -exit tests/cases/bus_table/cut_wire.tcl \
	  > $(BUS_BAD)/cut.log 2>&1 || { tail -5 $(BUS_BAD)/cut.log; exit 1; }
	$(call bus_table_run,$(BUS_BAD)/cut.odb,$(BUS_BAD),$(BUS_BAD).log)
	python3 scripts/bus_table.py --slow $(BUS_BAD)/hops_slow.tsv --fast $(BUS_BAD)/hops_fast.tsv \
	  --parasitics $(BUS_PARASITICS) --csv $(BUS_BAD)/cut.csv --table $(BUS_BAD)/cut.rst > $(BUS_BAD)/cut.rpt; test $$? -eq 1
	grep -E "^FAIL bus stream 2, u_lane1 to u_lane2: 1 of 31 wires not found \(u_lane2/smp_in\[5\]\)" $(BUS_BAD)/cut.rpt
	awk -f tests/cases/bus_table/change_length.awk doc/bus_table.rst > $(BUS_BAD)/changed.rst
	! cmp -s doc/bus_table.rst $(BUS_BAD)/changed.rst
	python3 scripts/bus_table.py --slow $(BUS_TABLE)/hops_slow.tsv --fast $(BUS_TABLE)/hops_fast.tsv \
	  --parasitics $(BUS_PARASITICS) --csv $(BUS_BAD)/changed.csv --table $(BUS_BAD)/changed_fresh.rst \
	  --doc $(BUS_BAD)/changed.rst > $(BUS_BAD)/changed.rpt; test $$? -eq 1
	grep -E "^FAIL table .* differs from the routed database at line [0-9]+: '- 9999.9'" $(BUS_BAD)/changed.rpt
	@echo "check-bus_table-bad: the check failed on the cut wire and on the changed length"
