# gate-level simulations of the final netlists
GATE_SIM := build/gate_sim
GATE_CHECKS := build/checks
VERILATOR ?= verilator
GATE_NETLIST_emi_lane ?= $(call RESULTS,emi_lane)/6_final.v
GATE_NETLIST_emi_scan ?= $(call FINAL,emi_scan)/6_final.v
GATE_NETLISTS_emi_lane = $(GATE_NETLIST_emi_lane)
GATE_NETLISTS_emi_scan = $(GATE_NETLIST_emi_scan) $(GATE_NETLIST_emi_lane)

# cell models
# every cell with a function comes from the typical Liberty file; the clock gate has none there and takes
# the project's own model, and fill, decap and antenna cells become empty modules
GATE_CELL_LIB := $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(sort $(SRAMS_emi_lane) $(SRAMS_emi_scan)),$(SRAM_DIR)/verilog/$(macro).v)
GATE_MODELS = $(GATE_SIM)/cells.v tb/models/sg13g2_slgcp_1.sv $(GATE_SRAM_MODELS)

$(GATE_SIM)/cells.v: $(GATE_CELL_LIB)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(GATE_SIM)/cells.log -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new"
	{ echo "// generated from $(notdir $<) by Yosys read_liberty, for gate-level simulation"; cat $@.new; } > $@
	rm -f $@.new

# simulation builds
# x-initial unique with rand-reset 2 starts every flop and memory bit at a random value; the SRAM models
# take their functional view, since their timing view reads its inputs through the timing checks
GATE_FLAGS = --binary --timing --x-initial unique --x-assign unique --timescale 1ns/1ps -j $(THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL
GATE_RUN := +verilator+rand+reset+2

# $(1) build folder, $(2) testbench top, $(3) extra flags, $(4) sources after the models
define gate_build
	@mkdir -p $(1)
	@start=$$(date +%s); \
	$(VERILATOR) $(GATE_FLAGS) $(3) --Mdir $(1) --top-module $(2) -o $(2) $(GATE_MODELS) $(4) \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }; \
	echo "build of $(1)/$(2): $$(( $$(date +%s) - start )) s" | tee -a $(1)/build.log
endef

$(GATE_SIM)/emi_lane/scan_flush_tb: $(GATE_SIM)/cells.v $(GATE_NETLISTS_emi_lane) tb/scan_flush_tb.sv
	$(call gate_build,$(@D),scan_flush_tb,-DSCAN_FLUSH_LANE,$(GATE_NETLISTS_emi_lane) tb/scan_flush_tb.sv)

$(GATE_SIM)/emi_scan/scan_flush_tb: $(GATE_SIM)/cells.v $(GATE_NETLISTS_emi_scan) tb/scan_flush_tb.sv
	$(call gate_build,$(@D),scan_flush_tb,,$(GATE_NETLISTS_emi_scan) tb/scan_flush_tb.sv)

# file lists of the four-state runs
# $(1) file, $(2) defines, $(3) sources after the models
define gate_file_list
	@mkdir -p $(dir $(1))
	printf '%s\n' +define+FUNCTIONAL $(2) $(GATE_MODELS) $(3) > $(1)
endef

$(GATE_SIM)/emi_lane/four_state.f: $(GATE_SIM)/cells.v scripts/gate_sim.mk
	$(call gate_file_list,$@,+define+SCAN_FLUSH_LANE,$(GATE_NETLISTS_emi_lane) tb/scan_flush_tb.sv)

$(GATE_SIM)/emi_scan/four_state.f: $(GATE_SIM)/cells.v scripts/gate_sim.mk
	$(call gate_file_list,$@,,$(GATE_NETLISTS_emi_scan) tb/scan_flush_tb.sv)

# scan flush
# the chains are counted on the netlists by following each scan_out back to its scan_in, then the counts
# are checked against the shift in Verilator and in the four-state simulator, where an x at a scan output
# shows; $(1) level, $(2) netlists, $(3) Verilator build, $(4) report
define scan_flush_level
	@mkdir -p $(GATE_SIM)/$(1)
	@python3 scripts/scan_chains.py --top $(1) --cells $(GATE_MODELS) --netlists $(2) \
	  --lengths $(GATE_SIM)/$(1)/chains.txt > $(GATE_SIM)/$(1)/chains.log 2>&1; status=$$?; \
	sed -E 's/^(FIGURE|PASS|FAIL) /\1 $(1)_/' $(GATE_SIM)/$(1)/chains.log >> $(4); \
	grep -E "^(FAIL|Traceback)" $(GATE_SIM)/$(1)/chains.log; test $$status -eq 0
	$(call scan_flush_run,$(1),$(3) $(GATE_RUN),$(GATE_SIM)/$(1)/flush.log,$(4),)
	$(call scan_flush_run,$(1),$(call GATE_FOUR_STATE,$(GATE_SIM)/$(1)/four_state.f,$(GATE_SIM)/$(1)/cache),$(GATE_SIM)/$(1)/four_state.log,$(4),four_state_)
endef

# $(1) level, $(2) command, $(3) log, $(4) report, $(5) prefix of the figures
define scan_flush_run
	@start=$$(date +%s); \
	$(2) +chains=$(GATE_SIM)/$(1)/chains.txt > $(3) 2>&1; status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(3); \
	grep -E "^(FIGURE|PASS|FAIL)" $(3) | sed -E 's/^(FIGURE|PASS|FAIL) /\1 $(1)_$(5)/' >> $(4); \
	grep -E "^(FAIL|SCAN|%Error|run time)|[^%]Fatal|rror" $(3); \
	test $$status -eq 0 && grep -q "^SCAN PASS" $(3)
endef

.PHONY: check-scan_flush check-scan_flush-bad check-align_netlist check-align_netlist-bad

check-scan_flush: $(GATE_SIM)/emi_lane/scan_flush_tb $(GATE_SIM)/emi_scan/scan_flush_tb scripts/scan_chains.py \
  $(GATE_SIM)/emi_lane/four_state.f $(GATE_SIM)/emi_scan/four_state.f
	@mkdir -p $(GATE_CHECKS)
	@rm -f $(GATE_CHECKS)/scan_flush.rpt
	$(call scan_flush_level,emi_lane,$(GATE_NETLISTS_emi_lane),$(GATE_SIM)/emi_lane/scan_flush_tb,$(GATE_CHECKS)/scan_flush.rpt)
	$(call scan_flush_level,emi_scan,$(GATE_NETLISTS_emi_scan),$(GATE_SIM)/emi_scan/scan_flush_tb,$(GATE_CHECKS)/scan_flush.rpt)

# one link of the lane cut: its SCD pin tied low for Verilator, and to x for the four-state run
GATE_BAD := $(GATE_SIM)/bad
GATE_CUT_FLOP := u_front.first_window_sample[15]

$(GATE_BAD)/emi_lane.v: $(GATE_NETLIST_emi_lane) tests/cases/scan_flush/cut_link.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_flush/cut_link.py '$(GATE_CUT_FLOP)' "1'b0" < $< > $@

$(GATE_BAD)/unknown/emi_lane.v: $(GATE_NETLIST_emi_lane) tests/cases/scan_flush/cut_link.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_flush/cut_link.py '$(GATE_CUT_FLOP)' "1'bx" < $< > $@

$(GATE_BAD)/scan_flush_tb: $(GATE_SIM)/cells.v $(GATE_BAD)/emi_lane.v tb/scan_flush_tb.sv
	$(call gate_build,$(@D),scan_flush_tb,-DSCAN_FLUSH_LANE,$(GATE_BAD)/emi_lane.v tb/scan_flush_tb.sv)

$(GATE_BAD)/four_state.f: $(GATE_SIM)/cells.v scripts/gate_sim.mk
	$(call gate_file_list,$@,+define+SCAN_FLUSH_LANE,$(GATE_BAD)/unknown/emi_lane.v tb/scan_flush_tb.sv)

# the count fails on the cut netlist, and its shift fails against the counts of the intact one: with a
# mismatch where the pin is low and with unknown bits where it is x
check-scan_flush-bad: $(GATE_BAD)/scan_flush_tb $(GATE_BAD)/four_state.f $(GATE_BAD)/unknown/emi_lane.v scripts/scan_chains.py
	python3 scripts/scan_chains.py --top emi_lane --cells $(GATE_MODELS) --netlists $(GATE_BAD)/emi_lane.v \
	  > $(GATE_BAD)/chains.log 2>&1; test $$? -eq 1
	grep -F "is tied to 1'b0 at $(GATE_CUT_FLOP)" $(GATE_BAD)/chains.log
	python3 scripts/scan_chains.py --top emi_lane --cells $(GATE_MODELS) --netlists $(GATE_NETLISTS_emi_lane) \
	  --lengths $(GATE_BAD)/chains.txt > $(GATE_BAD)/intact.log 2>&1
	$(GATE_BAD)/scan_flush_tb $(GATE_RUN) +chains=$(GATE_BAD)/chains.txt > $(GATE_BAD)/flush.log 2>&1; test $$? -ne 0
	grep "^FAIL" $(GATE_BAD)/flush.log
	grep "SCAN FAIL: 1 of 4 chains" $(GATE_BAD)/flush.log
	$(call GATE_FOUR_STATE,$(GATE_BAD)/four_state.f,$(GATE_BAD)/cache) +chains=$(GATE_BAD)/chains.txt \
	  > $(GATE_BAD)/four_state.log 2>&1; test $$? -ne 0
	grep -E "^FAIL scan_chain[0-3] .* [1-9][0-9]* unknown bits" $(GATE_BAD)/four_state.log
	grep "SCAN FAIL: 1 of 4 chains" $(GATE_BAD)/four_state.log
	@echo "check-scan_flush-bad: the cut chain failed"

# alignment on the netlist
# the probes of the testbench become the Q nets of each lane's first window register, valid bit first
GATE_ALIGN := $(GATE_SIM)/align

$(GATE_ALIGN)/probes.svh: $(GATE_NETLIST_emi_lane)
	@mkdir -p $(@D)
	test $$(grep -c -E '^ *sg13g2_sdf[a-z0-9_]+ \\u_front\.first_window_sample\[[0-9]+\]' $<) -eq 31
	for lane in 0 1 2 3; do \
	  printf '`define ALIGN_PROBE%s {' $$lane; \
	  for bit in $$(seq 30 -1 0); do \
	    printf 'dut.u_lane%s.\\u_front.first_window_sample[%s] %s' $$lane $$bit $$( [ $$bit -gt 0 ] && echo ,); \
	  done; \
	  echo '}'; \
	done > $@

$(GATE_ALIGN)/alignment_tb: $(GATE_SIM)/cells.v $(GATE_NETLISTS_emi_scan) $(GATE_ALIGN)/probes.svh tb/alignment_tb.sv
	$(call gate_build,$(@D),alignment_tb,,$(GATE_NETLISTS_emi_scan) $(GATE_ALIGN)/probes.svh tb/alignment_tb.sv)

check-align_netlist: $(GATE_ALIGN)/alignment_tb
	@mkdir -p $(GATE_CHECKS)
	@start=$$(date +%s); \
	$(GATE_ALIGN)/alignment_tb $(GATE_RUN) +period_ns=6.666 > $(GATE_ALIGN)/good.log 2>&1; status=$$?; \
	echo "alignment: $$(( $$(date +%s) - start )) s" >> $(GATE_ALIGN)/good.log; \
	grep -E "^(compared|ALIGN|lane)|Fatal|%Error" $(GATE_ALIGN)/good.log; \
	cycles=$$(sed -n -E 's/^ALIGN PASS: every lane at ([0-9]+) cycles$$/\1/p' $(GATE_ALIGN)/good.log); \
	{ if [ $$status -eq 0 ] && [ -n "$$cycles" ]; then \
	    echo "FIGURE sample_path_cycles $$cycles"; echo "PASS sample_path every lane at $$cycles cycles"; \
	  else \
	    echo "FAIL sample_path $$(grep -m1 -E 'ALIGN FAIL|Fatal|%Error' $(GATE_ALIGN)/good.log || echo 'no result')"; \
	  fi; } > $(GATE_CHECKS)/align_netlist.rpt; \
	cat $(GATE_CHECKS)/align_netlist.rpt; \
	! grep -q "^FAIL" $(GATE_CHECKS)/align_netlist.rpt

# one cycle fewer than the design's must fail
check-align_netlist-bad: $(GATE_ALIGN)/alignment_tb
	$(GATE_ALIGN)/alignment_tb $(GATE_RUN) +period_ns=6.666 +bad > $(GATE_ALIGN)/bad.log 2>&1; test $$? -ne 0
	grep -m1 "ALIGN FAIL: .* depth 4 cycles" $(GATE_ALIGN)/bad.log
	@echo "check-align_netlist-bad: alignment at 4 cycles failed"
