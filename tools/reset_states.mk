RESET_STATES_BUILD := build/reset_states
RESET_STATES_REPORT := build/checks/reset_states.rpt
RESET_STATES_THREADS ?= 4
VERILATOR ?= verilator
RESET_STATES_TIMEOUT ?= 900
RESET_STATES_ORDERS := core_first register_first
RESET_STATES_DESIGN := designs/emi_scan.json
RESET_STATES_BENCH := tb/reset_states_tb.sv
RESET_STATES_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_STATES_SRAM_CORES := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_STATES_NETLISTS = $(call RESULTS,emi_lane)/6_final.v $(call FINAL,emi_scan)/6_final.v
RESET_STATES_DAMAGE := tests/cases/reset_states/receiver_count_unreset.sed
RESET_STATES_DAMAGED := rtl/common/link_receiver.sv

# every register starts at x: no -initreg and no --x-initial. The netlists run without their
# specify blocks, and the SRAM models in their functional form
RESET_STATES_SIM = timeout $(RESET_STATES_TIMEOUT) $(SIM) sim -f $(1) --top reset_states_tb --timescale 1ns/1ps \
  -nospecify --seed 1 --threads $(RESET_STATES_THREADS) --cache $(RESET_STATES_BUILD)/cache

.PHONY: check-reset_states check-reset_states-bad reset_states-verilator

# SRAM models and design files, in the order of the design's description
$(RESET_STATES_BUILD)/design.f: $(RESET_STATES_DESIGN) tools/reset_states.mk
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join([sys.argv[2] + "/" + m + ".v" for m in d["macros"] if m.startswith("RM_")] + d["files"]))' \
	  $< $(SRAM_DIR)/verilog > $@

$(RESET_STATES_BUILD)/rtl.f: $(RESET_STATES_BUILD)/design.f
	{ echo +define+FUNCTIONAL; printf '%s\n' $(RESET_STATES_SRAM_CORES); cat $<; \
	  printf '%s\n' $(wildcard tb/models/*.sv) $(RESET_STATES_BENCH); } > $@

# the netlists come from the flow's final stage (make final) and are not rebuilt here
$(RESET_STATES_BUILD)/netlist.f: $(RESET_STATES_BUILD)/design.f FORCE
	ls $(RESET_STATES_NETLISTS) > /dev/null
	{ echo +define+FUNCTIONAL; printf '%s\n' $(RESET_STATES_CELLS)/sg13g2_udp.v $(RESET_STATES_CELLS)/sg13g2_stdcell.v \
	  $(RESET_STATES_SRAM_CORES); grep '/RM_IHPSG13_[^/]*\.v$$' $<; printf '%s\n' $(RESET_STATES_NETLISTS) $(RESET_STATES_BENCH); } > $@

# both release orders on the RTL and on the netlists; a run passes only with exit 0 and its PASS line
check-reset_states: $(RESET_STATES_BUILD)/rtl.f $(RESET_STATES_BUILD)/netlist.f
	@mkdir -p $(dir $(RESET_STATES_REPORT))
	@for kind in rtl netlist; do \
	  for order in $(RESET_STATES_ORDERS); do \
	    log=$(RESET_STATES_BUILD)/$${kind}_$$order.log; \
	    start=$$(date +%s.%N); \
	    $(call RESET_STATES_SIM,$(RESET_STATES_BUILD)/$$kind.f) +order=$$order > $$log 2>&1; \
	    rc=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    sed -n "s/^FIGURE reset_states_/FIGURE reset_states_$${kind}_$${order}_/p" $$log; \
	    printf 'FIGURE reset_states_%s_%s_seconds %.1f\n' $$kind $$order $$seconds; \
	    if [ $$rc -eq 0 ] && grep -qx "RESET STATES PASS $$order" $$log; then \
	      echo "PASS $$kind $$order no control output unknown after reset"; \
	    else \
	      echo "FAIL $$kind $$order exit $$rc, log $$log"; \
	      grep -m 10 -E "unknown|rror" $$log || true; \
	    fi; \
	  done; \
	done > $(RESET_STATES_REPORT)
	@cat $(RESET_STATES_REPORT)
	@! grep -q '^FAIL' $(RESET_STATES_REPORT)
	@test $$(grep -c '^PASS' $(RESET_STATES_REPORT)) -eq 4

# must fail: the resets never asserted, and the RTL with the reset of a link receiver's fill count removed
check-reset_states-bad: $(RESET_STATES_BUILD)/rtl.f
	@mkdir -p $(RESET_STATES_BUILD)/bad
	@if $(call RESET_STATES_SIM,$(RESET_STATES_BUILD)/rtl.f) +no_reset > $(RESET_STATES_BUILD)/bad/no_reset.log 2>&1; then \
	  echo "the bench passed without a reset"; exit 1; fi
	@grep -m 1 'unknown res_valid' $(RESET_STATES_BUILD)/bad/no_reset.log
	@grep -m 1 'RESET STATES FAIL' $(RESET_STATES_BUILD)/bad/no_reset.log
	@sed -f $(RESET_STATES_DAMAGE) $(RESET_STATES_DAMAGED) > $(RESET_STATES_BUILD)/bad/$(notdir $(RESET_STATES_DAMAGED))
	@if cmp -s $(RESET_STATES_DAMAGED) $(RESET_STATES_BUILD)/bad/$(notdir $(RESET_STATES_DAMAGED)); then \
	  echo "$(RESET_STATES_DAMAGE) changed nothing in $(RESET_STATES_DAMAGED)"; exit 1; fi
	@sed 's|^$(RESET_STATES_DAMAGED)$$|$(RESET_STATES_BUILD)/bad/$(notdir $(RESET_STATES_DAMAGED))|' \
	  $(RESET_STATES_BUILD)/rtl.f > $(RESET_STATES_BUILD)/bad/damaged.f
	@grep -q '^$(RESET_STATES_BUILD)/bad/' $(RESET_STATES_BUILD)/bad/damaged.f
	@if $(call RESET_STATES_SIM,$(RESET_STATES_BUILD)/bad/damaged.f) > $(RESET_STATES_BUILD)/bad/damaged.log 2>&1; then \
	  echo "the bench passed a receiver without reset"; exit 1; fi
	@grep -m 1 -E 'unknown u_lane[0-3]\.res_out_valid' $(RESET_STATES_BUILD)/bad/damaged.log
	@grep -m 1 'RESET STATES FAIL' $(RESET_STATES_BUILD)/bad/damaged.log

# the bench also builds in Verilator, where it is two-state and sees no x
reset_states-verilator: $(RESET_STATES_BUILD)/rtl.f
	mkdir -p $(RESET_STATES_BUILD)/verilator
	grep -v '^+define' $< > $(RESET_STATES_BUILD)/verilator/files.f
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(RESET_STATES_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --Mdir $(RESET_STATES_BUILD)/verilator --top-module reset_states_tb -o reset_states_tb \
	  -f $(RESET_STATES_BUILD)/verilator/files.f > $(RESET_STATES_BUILD)/verilator/build.log 2>&1 \
	  || { tail -30 $(RESET_STATES_BUILD)/verilator/build.log; exit 1; }
	$(RESET_STATES_BUILD)/verilator/reset_states_tb +order=core_first > $(RESET_STATES_BUILD)/verilator/run.log 2>&1
	grep -x 'RESET STATES PASS core_first' $(RESET_STATES_BUILD)/verilator/run.log
