# top-level testbench and sample-path simulation, in Verilator and in poppy
# run from the repository root: make -f tools/testbench.mk bench-all

PDK_ROOT ?= /opt/pdk
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_BUILD ?= build/testbench
BENCH_THREADS ?= 4
POPPY ?= poppy
VERILATOR ?= verilator

BENCH_SRAM_MODELS := \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# packages ahead of the modules that import them
BENCH_RTL := $(wildcard rtl/*/*_pkg.sv) \
  $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)) $(wildcard tb/models/*.sv)

BENCH_TESTS ?= workload detector_bands detector_pulses overlap_tone resolution_change short_dwells host_stall \
  lane_disable resets
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL

.PHONY: bench-all bench-cases bench-verilator bench-broken align-verilator align-sim

bench-all: bench-verilator bench-broken align-verilator align-sim

bench-cases:
	python3 tests/cases/gen_bench.py

$(BENCH_BUILD)/bench/emi_scan_tb: $(BENCH_RTL) tb/emi_scan_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS) --Mdir $(@D) --top-module emi_scan_tb -o emi_scan_tb \
	  $(BENCH_SRAM_MODELS) $(BENCH_RTL) tb/emi_scan_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(BENCH_BUILD)/align/alignment_tb: $(BENCH_RTL) tb/alignment_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS) --Mdir $(@D) --top-module alignment_tb -o alignment_tb \
	  $(BENCH_SRAM_MODELS) $(BENCH_RTL) tb/alignment_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# a run passes when its last line is BENCH PASS; the time of each run is printed
bench-verilator: $(BENCH_BUILD)/bench/emi_scan_tb
	@status=0; for t in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/bench/$$t.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/bench/emi_scan_tb +test=$$t +period_ns=6.666 > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-20s %6.2f s  %s\n' $$t $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep '^FIGURE' $$log || true; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# the testbench must fail on a corrupted trace word and on a corrupted read value
bench-broken: $(BENCH_BUILD)/bench/emi_scan_tb
	@for c in trace read; do \
	  log=$(BENCH_BUILD)/bench/broken_$$c.log; \
	  $(BENCH_BUILD)/bench/emi_scan_tb +test=overlap_tone +corrupt=$$c +period_ns=6.666 > $$log 2>&1; \
	  grep -q '^BENCH FAIL' $$log || { echo "testbench passed a corrupted $$c"; exit 1; }; \
	  grep -m1 '^ERROR' $$log; \
	done

# one cycle short must fail
align-verilator: $(BENCH_BUILD)/align/alignment_tb
	$(BENCH_BUILD)/align/alignment_tb +period_ns=6.666 > $(BENCH_BUILD)/align/good.log 2>&1 || { tail -20 $(BENCH_BUILD)/align/good.log; exit 1; }
	@grep '^ALIGN PASS' $(BENCH_BUILD)/align/good.log
	@if $(BENCH_BUILD)/align/alignment_tb +bad +period_ns=6.666 > $(BENCH_BUILD)/align/bad.log 2>&1; then \
	  echo "alignment passed at 4 cycles"; exit 1; fi
	@grep -m1 'ALIGN FAIL' $(BENCH_BUILD)/align/bad.log

$(BENCH_BUILD)/sim/files.f: tools/testbench.mk
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_SRAM_MODELS) $(BENCH_RTL) tb/alignment_tb.sv > $@

ALIGN_POPPY = $(POPPY) sim -f $(BENCH_BUILD)/sim/files.f --top alignment_tb --timescale 1ns/1ps --seed 1 \
  --threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/sim/cache +notimingchecks +period_ns=6.666

align-sim: $(BENCH_BUILD)/sim/files.f
	$(ALIGN_POPPY) > $(BENCH_BUILD)/sim/good.log 2>&1 || { tail -20 $(BENCH_BUILD)/sim/good.log; exit 1; }
	@grep '^ALIGN PASS' $(BENCH_BUILD)/sim/good.log
	@if $(ALIGN_POPPY) +bad > $(BENCH_BUILD)/sim/bad.log 2>&1; then echo "alignment passed at 4 cycles"; exit 1; fi
	@grep -m1 'ALIGN FAIL' $(BENCH_BUILD)/sim/bad.log
