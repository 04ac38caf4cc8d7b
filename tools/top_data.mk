# from the repository root: make -f tools/top_data.mk topdata-all

PDK_ROOT ?= /opt/pdk
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOPDATA_BUILD ?= build/top_data
TOPDATA_THREADS ?= 4
POPPY ?= poppy
VERILATOR ?= verilator

TOPDATA_SRAM_MODELS := \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

TOPDATA_RTL := \
  rtl/common/sram_sp256x48.sv \
  rtl/common/sram_tp256x32.sv \
  rtl/top/top_link_receiver.sv \
  rtl/common/link_sender.sv \
  rtl/top/top_sequencer.sv \
  rtl/top/top_merge.sv \
  rtl/top/top_result_buffer.sv \
  rtl/top/top_data_path.sv

TOPDATA_CASES := $(sort $(wildcard tests/cases/topdata_*.hex))

.PHONY: topdata-all topdata-cases topdata-lint topdata-verilator topdata-sim topdata-top-lint

topdata-all: topdata-lint topdata-verilator topdata-sim topdata-top-lint

topdata-cases:
	python3 tests/cases/topdata_gen.py

topdata-lint:
	$(VERILATOR) --lint-only -Wall -DFUNCTIONAL tb/unit/top_data.vlt $(TOPDATA_SRAM_MODELS) \
	  $(filter-out rtl/common/link_sender.sv,$(TOPDATA_RTL)) --top-module top_data_path

$(TOPDATA_BUILD)/verilator/Vtop_data_tb: $(TOPDATA_RTL) tb/unit/top_data_tb.sv
	mkdir -p $(TOPDATA_BUILD)/verilator
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(TOPDATA_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --Mdir $(TOPDATA_BUILD)/verilator --top-module top_data_tb -o Vtop_data_tb \
	  tb/unit/top_data.vlt $(TOPDATA_SRAM_MODELS) $(TOPDATA_RTL) tb/unit/top_data_tb.sv

# every case must print BENCH PASS and exit 0
topdata-verilator: $(TOPDATA_BUILD)/verilator/Vtop_data_tb
	@test -n "$(TOPDATA_CASES)" || { echo "no topdata cases"; exit 1; }
	@set -e; for c in $(TOPDATA_CASES); do \
	  echo "== verilator $$c"; \
	  $(TOPDATA_BUILD)/verilator/Vtop_data_tb +case=$$c > $(TOPDATA_BUILD)/verilator/$$(basename $$c .hex).log 2>&1 \
	    || { tail -30 $(TOPDATA_BUILD)/verilator/$$(basename $$c .hex).log; exit 1; }; \
	  grep -q '^BENCH PASS' $(TOPDATA_BUILD)/verilator/$$(basename $$c .hex).log \
	    || { tail -30 $(TOPDATA_BUILD)/verilator/$$(basename $$c .hex).log; exit 1; }; \
	  grep -E '^(merge|case)' $(TOPDATA_BUILD)/verilator/$$(basename $$c .hex).log; \
	done

$(TOPDATA_BUILD)/sim/files.f: tools/top_data.mk
	mkdir -p $(TOPDATA_BUILD)/sim
	printf '%s\n' +define+FUNCTIONAL $(TOPDATA_SRAM_MODELS) $(TOPDATA_RTL) tb/unit/top_data_tb.sv > $@

topdata-sim: $(TOPDATA_BUILD)/sim/files.f
	@test -n "$(TOPDATA_CASES)" || { echo "no topdata cases"; exit 1; }
	@set -e; for c in $(TOPDATA_CASES); do \
	  echo "== poppy $$c"; \
	  $(POPPY) sim -f $(TOPDATA_BUILD)/sim/files.f --top top_data_tb --timescale 1ns/1ps --seed 1 --threads $(TOPDATA_THREADS) \
	    --cache $(TOPDATA_BUILD)/sim/cache +case=$$c > $(TOPDATA_BUILD)/sim/$$(basename $$c .hex).log 2>&1 \
	    || { tail -30 $(TOPDATA_BUILD)/sim/$$(basename $$c .hex).log; exit 1; }; \
	  grep -q '^BENCH PASS' $(TOPDATA_BUILD)/sim/$$(basename $$c .hex).log \
	    || { tail -30 $(TOPDATA_BUILD)/sim/$$(basename $$c .hex).log; exit 1; }; \
	  grep -E '^(merge|case)' $(TOPDATA_BUILD)/sim/$$(basename $$c .hex).log; \
	done

# emi_scan with every module that rtl/ holds so far: errors anywhere, or warnings in the files
# of the data path and the assembly, fail the check
TOPDATA_OWN := emi_scan.sv top_data_path.sv top_sequencer.sv top_merge.sv top_result_buffer.sv

topdata-top-lint:
	mkdir -p $(TOPDATA_BUILD)
	$(VERILATOR) --lint-only -Wall -Wno-fatal -DFUNCTIONAL tb/unit/top_data.vlt \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(wildcard tb/models/*.sv) $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv) \
	  $(wildcard rtl/top/*.sv) --top-module emi_scan > $(TOPDATA_BUILD)/top_lint.log 2>&1 \
	  || { cat $(TOPDATA_BUILD)/top_lint.log; exit 1; }
	@! grep -E '^%(Warning|Error)[^:]*: rtl/top/($(subst $(eval) ,|,$(TOPDATA_OWN)))' $(TOPDATA_BUILD)/top_lint.log
	@echo "emi_scan lint: $$(grep -c '^%Warning' $(TOPDATA_BUILD)/top_lint.log) warnings in other units' files, none in the data path"
	$(POPPY) sim --lint-only +define+FUNCTIONAL \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(wildcard tb/models/*.sv) $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv) \
	  $(wildcard rtl/top/*.sv) --top emi_scan
