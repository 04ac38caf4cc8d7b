# gate-level simulation with delays from sign-off's parasitics, both levels at slow and fast
GATE_SDF := build/gate_sdf
GATE_SDF_REPORT := build/checks/gate_sdf.rpt
GATE_SDF_TIMEOUT ?= 1800
# poppy ran no faster on more threads (a lane's run took 27 s on one and 32 s on four), so the runs go side by
# side on one thread each; four at a time finish with the two shifts, the longest runs, and keep the memory
# to about 2 GB a run of the block
GATE_SDF_THREADS ?= 1
GATE_SDF_JOBS ?= 4

# inputs: the final netlists and sign-off's parasitics of each level
SIGNOFF_OUT_emi_lane ?= build/signoff/emi_lane
SIGNOFF_OUT_emi_scan ?= build/signoff/emi_scan
GATE_SDF_NETLIST_emi_lane ?= $(call RESULTS,emi_lane)/6_final.v
GATE_SDF_NETLIST_emi_scan ?= $(call FINAL,emi_scan)/6_final.v
GATE_SDF_CORNER_slow := slow_1p08V_125C
GATE_SDF_CORNER_fast := fast_1p32V_m40C
GATE_SDF_SPEF_emi_lane_slow ?= $(SIGNOFF_OUT_emi_lane)/parasitics/$(GATE_SDF_CORNER_slow).spef
GATE_SDF_SPEF_emi_lane_fast ?= $(SIGNOFF_OUT_emi_lane)/parasitics/$(GATE_SDF_CORNER_fast).spef
GATE_SDF_SPEF_emi_scan_slow ?= $(SIGNOFF_OUT_emi_scan)/parasitics/$(GATE_SDF_CORNER_slow).spef
GATE_SDF_SPEF_emi_scan_fast ?= $(SIGNOFF_OUT_emi_scan)/parasitics/$(GATE_SDF_CORNER_fast).spef
GATE_SDF_NETLISTS_emi_lane = $(GATE_SDF_NETLIST_emi_lane)
GATE_SDF_NETLISTS_emi_scan = $(GATE_SDF_NETLIST_emi_scan) $(GATE_SDF_NETLIST_emi_lane)
GATE_SDF_LIBS_emi_lane_slow = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(GATE_SDF_CORNER_slow).lib $(MACRO_SLOW_LIBS_emi_lane)
GATE_SDF_LIBS_emi_lane_fast = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(GATE_SDF_CORNER_fast).lib $(MACRO_FAST_LIBS_emi_lane)
GATE_SDF_LIBS_emi_scan_slow = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(GATE_SDF_CORNER_slow).lib \
  $(sort $(MACRO_SLOW_LIBS_emi_lane) $(MACRO_SLOW_LIBS_emi_scan))
GATE_SDF_LIBS_emi_scan_fast = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(GATE_SDF_CORNER_fast).lib \
  $(sort $(MACRO_FAST_LIBS_emi_lane) $(MACRO_FAST_LIBS_emi_scan))

# cell models read in place from the kit, the SRAMs with their timing checks
GATE_SDF_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_SDF_SRAMS_emi_lane := $(SRAMS_emi_lane)
GATE_SDF_SRAMS_emi_scan := $(sort $(SRAMS_emi_lane) $(SRAMS_emi_scan))
gate_sdf_models = $(GATE_SDF_KIT_CELLS)/sg13g2_udp.v $(GATE_SDF_KIT_CELLS)/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(GATE_SDF_SRAMS_$(1)),$(SRAM_DIR)/verilog/$(macro).v)
# cells that have no delays to annotate, and the SRAMs, one or two of whose rows the file leaves at their defaults
GATE_SDF_BARE := 'sg13g2_fill_*' 'sg13g2_decap_*' sg13g2_tiehi sg13g2_tielo sg13g2_antennanp
GATE_SDF_MACROS := 'RM_IHPSG13_*'

# delays
# one session a level and corner writes the file and the mean clock arrivals that the benches count from
# $(1) level, $(2) corner, $(3) folder
define gate_sdf_write
	@rm -rf $(3) && mkdir -p $(3) $(GATE_SDF)/sdf
	@printf '%s\n' kind=sdf level=$(1) corner=$(2) > $(3)/run.info
	@start=$$(date +%s.%N); \
	LEVEL=$(1) MODE=func CORNER=$(2) LIBS="$(GATE_SDF_LIBS_$(1)_$(2))" SDC=constraints/$(1)_func.sdc \
	  LANE_NETLIST=$(GATE_SDF_NETLIST_emi_lane) TOP_NETLIST=$(GATE_SDF_NETLIST_emi_scan) \
	  LANE_SPEF=$(GATE_SDF_SPEF_emi_lane_$(2)) TOP_SPEF=$(GATE_SDF_SPEF_emi_scan_$(2)) SDF=$(GATE_SDF)/sdf/$(1)_$(2).sdf \
	  timeout $(GATE_SDF_TIMEOUT) $(PNR) -threads $(GATE_SDF_THREADS) -no_splash -exit scripts/write_sdf.tcl > $(3)/log 2>&1; \
	echo $$? > $(3)/status; \
	echo "$$(date +%s.%N) - $$start" | bc > $(3)/seconds; \
	grep -E "^(FIGURE|PASS|FAIL|FAULT)" $(3)/log || true
endef

# mean arrival of a clock at a corner, from its session's log: $(1) level, $(2) corner, $(3) clock
gate_sdf_latency = $$(sed -n 's/^FIGURE $(1)_$(2)_$(3)_mean_arrival //p' $(GATE_SDF)/sdf-$(1)-$(2)/log)

# simulations
# the flops' negative limits act, each SRAM is timed at its pins and the INTERCONNECT rows to a level's ports act;
# a violation only writes a row to checks.tsv and changes no value, and the report judges the rows
# $(1) run, $(2) bench, $(3) level, $(4) delays (none for a run without), $(5) min or max, $(6) plusargs,
# $(7) verdict word of the bench
define gate_sdf_simulate
	@rm -rf $(GATE_SDF)/$(1) && mkdir -p $(GATE_SDF)/$(1) $(GATE_SDF)/cache/$(1)
	@printf '%s\n' kind=simulation verdict=$(7) top=$(3) scope=$(2).dut sdf=$(filter-out none,$(4)) \
	  "netlists=$(GATE_SDF_NETLISTS_$(3))" > $(GATE_SDF)/$(1)/run.info
	@printf '%s\n' $(call gate_sdf_models,$(3)) $(GATE_SDF_NETLISTS_$(3)) tb/$(2).sv > $(GATE_SDF)/$(1)/files.f
	@start=$$(date +%s.%N); \
	timeout $(GATE_SDF_TIMEOUT) $(SIM) sim -f $(GATE_SDF)/$(1)/files.f --top $(2) --timescale 1ns/1ps --seed 1 \
	  --threads $(GATE_SDF_THREADS) --build-threads $(GATE_SDF_THREADS) --cache $(GATE_SDF)/cache/$(1) \
	  $(if $(filter none,$(4)),-nospecify,+neg_tchk -sdf $(5):$(2).dut=$(4) -sdf_macro $(subst $(space),$(comma),$(GATE_SDF_SRAMS_$(3))) \
	  -sdf_port_wires -tchk_report $(GATE_SDF)/$(1)/checks.tsv) $(6) > $(GATE_SDF)/$(1)/log 2>&1; \
	echo $$? > $(GATE_SDF)/$(1)/status; \
	echo "$$(date +%s.%N) - $$start" | bc > $(GATE_SDF)/$(1)/seconds; \
	echo "$(1): $$(cat $(GATE_SDF)/$(1)/seconds) s, $$(grep -E '^(GATE|SHIFT) (PASS|FAIL)|^\[tchk\]' $(GATE_SDF)/$(1)/log | tr '\n' ' ')"
endef

# the chains counted on the netlists as the scan flush counts them, then the shift without delays, whose capture
# the runs with delays must repeat
GATE_SDF_CHAINS := $(GATE_SDF)/chains/chains.txt
GATE_SDF_CAPTURE := $(GATE_SDF)/shift-reference/capture.txt

.PHONY: gate-sdf gate-sdf-bad gate-sdf-runs gate-sdf-shift-reference

gate-sdf-shift-reference:
	@rm -rf $(GATE_SDF)/chains && mkdir -p $(GATE_SDF)/chains
	@printf '%s\n' kind=chains > $(GATE_SDF)/chains/run.info
	@$(MAKE) --no-print-directory build/gate_sim/cells.v > $(GATE_SDF)/chains/cells.log 2>&1; \
	python3 scripts/scan_chains.py --top emi_scan --cells $(GATE_MODELS) --netlists $(GATE_SDF_NETLISTS_emi_scan) \
	  --lengths $(GATE_SDF_CHAINS) > $(GATE_SDF)/chains/log 2>&1; \
	echo $$? > $(GATE_SDF)/chains/status
	$(call gate_sdf_simulate,shift-reference,gate_shift_tb,emi_scan,none,,+clk_latency_ns=0 +reg_latency_ns=0 \
	  +chains=$(GATE_SDF_CHAINS) +capture_out=$(GATE_SDF_CAPTURE),SHIFT)

define gate_sdf_corner
.PHONY: gate-sdf-sdf-emi_lane-$(1) gate-sdf-sdf-emi_scan-$(1) gate-sdf-lane-$(1) gate-sdf-block-$(1)-core_first \
  gate-sdf-block-$(1)-register_first gate-sdf-shift-$(1)

gate-sdf-sdf-emi_lane-$(1):
	$$(call gate_sdf_write,emi_lane,$(1),$(GATE_SDF)/sdf-emi_lane-$(1))

gate-sdf-sdf-emi_scan-$(1):
	$$(call gate_sdf_write,emi_scan,$(1),$(GATE_SDF)/sdf-emi_scan-$(1))

gate-sdf-lane-$(1): gate-sdf-sdf-emi_lane-$(1)
	$$(call gate_sdf_simulate,lane-$(1),gate_lane_tb,emi_lane,$(GATE_SDF)/sdf/emi_lane_$(1).sdf,$(GATE_SDF_MTM_$(1)),\
	  +latency_ns=$$(call gate_sdf_latency,emi_lane,$(1),clk) +corner=$(1),GATE)

gate-sdf-block-$(1)-core_first gate-sdf-block-$(1)-register_first: gate-sdf-block-$(1)-%: gate-sdf-sdf-emi_scan-$(1)
	$$(call gate_sdf_simulate,block-$(1)-$$*,gate_block_tb,emi_scan,$(GATE_SDF)/sdf/emi_scan_$(1).sdf,$(GATE_SDF_MTM_$(1)),\
	  +clk_latency_ns=$$(call gate_sdf_latency,emi_scan,$(1),clk) \
	  +reg_latency_ns=$$(call gate_sdf_latency,emi_scan,$(1),reg_clk) +order=$$*,GATE)

gate-sdf-shift-$(1): gate-sdf-sdf-emi_scan-$(1) gate-sdf-shift-reference
	$$(call gate_sdf_simulate,shift-$(1),gate_shift_tb,emi_scan,$(GATE_SDF)/sdf/emi_scan_$(1).sdf,$(GATE_SDF_MTM_$(1)),\
	  +clk_latency_ns=$$(call gate_sdf_latency,emi_scan,$(1),clk) \
	  +reg_latency_ns=$$(call gate_sdf_latency,emi_scan,$(1),reg_clk) +chains=$(GATE_SDF_CHAINS) \
	  +reference=$(GATE_SDF_CAPTURE),SHIFT)
endef
GATE_SDF_MTM_slow := max
GATE_SDF_MTM_fast := min
$(foreach corner,slow fast,$(eval $(call gate_sdf_corner,$(corner))))

# the longest runs first, so that the short ones fill the threads beside them
GATE_SDF_RUNS := shift-slow shift-fast block-slow-core_first block-slow-register_first block-fast-core_first \
  block-fast-register_first lane-slow lane-fast
GATE_SDF_FOLDERS := sdf-emi_lane-slow sdf-emi_lane-fast sdf-emi_scan-slow sdf-emi_scan-fast chains shift-reference \
  $(GATE_SDF_RUNS)

gate-sdf-runs: $(addprefix gate-sdf-,$(GATE_SDF_RUNS))

# every run goes to its end and keeps its status, so that the report judges them all
gate-sdf:
	@mkdir -p $(dir $(GATE_SDF_REPORT))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(GATE_SDF_JOBS) gate-sdf-runs; \
	echo "FIGURE gate_sdf_wall_seconds $$(( $$(date +%s) - start ))" > $(GATE_SDF)/wall.txt
	@{ python3 scripts/gate_sdf.py --bare $(GATE_SDF_BARE) --macros $(GATE_SDF_MACROS) -- \
	  $(addprefix $(GATE_SDF)/,$(GATE_SDF_FOLDERS)) || true; cat $(GATE_SDF)/wall.txt; } > $(GATE_SDF_REPORT)
	@grep -E "^(PASS|FAIL|NOTE)" $(GATE_SDF_REPORT)
	@grep -q "^PASS gate_sdf " $(GATE_SDF_REPORT) && ! grep -q "^FAIL" $(GATE_SDF_REPORT)

# bad inputs on the lane at slow: every cell and wire delay doubled, which must trip setup checks at ordinary
# flops, and the delays of its last 200 cells left out, which must fail the annotation
GATE_SDF_BAD := $(GATE_SDF)/bad
gate-sdf-bad: gate-sdf-sdf-emi_lane-slow
	@mkdir -p $(GATE_SDF_BAD)
	python3 tests/cases/gate_sdf/damage_sdf.py --scale 2 $(GATE_SDF)/sdf/emi_lane_slow.sdf $(GATE_SDF_BAD)/scaled.sdf
	python3 tests/cases/gate_sdf/damage_sdf.py --drop 200 $(GATE_SDF)/sdf/emi_lane_slow.sdf $(GATE_SDF_BAD)/cut.sdf
	$(call gate_sdf_simulate,bad/lane-slow-scaled,gate_lane_tb,emi_lane,$(GATE_SDF_BAD)/scaled.sdf,max,\
	  +latency_ns=$(call gate_sdf_latency,emi_lane,slow,clk) +corner=slow,GATE)
	$(call gate_sdf_simulate,bad/lane-slow-cut,gate_lane_tb,emi_lane,$(GATE_SDF_BAD)/cut.sdf,max,\
	  +latency_ns=$(call gate_sdf_latency,emi_lane,slow,clk) +corner=slow,GATE)
	python3 scripts/gate_sdf.py --bare $(GATE_SDF_BARE) --macros $(GATE_SDF_MACROS) -- $(GATE_SDF)/sdf-emi_lane-slow \
	  $(GATE_SDF_BAD)/lane-slow-scaled $(GATE_SDF_BAD)/lane-slow-cut > $(GATE_SDF_BAD)/report.txt; test $$? -eq 1
	grep -E "^FAIL lane-slow-scaled .*[1-9][0-9]* timing checks at [1-9][0-9]* other instances" $(GATE_SDF_BAD)/report.txt
	grep -E "^FAIL lane-slow-cut .*[1-9][0-9]* instances without delays" $(GATE_SDF_BAD)/report.txt
	grep -E "^PASS sdf-emi_lane-slow" $(GATE_SDF_BAD)/report.txt
	@echo "gate-sdf-bad: the check failed on doubled delays and on delays left out"
