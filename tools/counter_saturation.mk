# saturating counters: unit bench in Verilator and in poppy, and the counter proofs, on the checkout's
# modules and on release 1.1's wrapping ones
# run from the repository root: make -f tools/counter_saturation.mk counter-saturation counter-saturation-bad

COUNTER_BUILD ?= build/counter_saturation
COUNTER_SOURCES ?= rtl/top
COUNTER_SEEDS ?= 1 2 3
COUNTER_THREADS ?= 4
COUNTER_RELEASE ?= 15a9d5d
SIM ?= poppy
VERILATOR ?= verilator

COUNTER_TB := tb/unit/counter_saturation_tb.sv
COUNTER_RTL := $(COUNTER_SOURCES)/top_step_queue.sv $(COUNTER_SOURCES)/top_sequencer.sv
COUNTER_OLD := $(COUNTER_BUILD)/release-1.1
COUNTER_OLD_RTL := $(COUNTER_OLD)/top_step_queue.sv $(COUNTER_OLD)/top_sequencer.sv
COUNTER_NAMES := DWELLS BLOCKED STEP_LOST TRACES DROPPED OVERRUNS SKIPPED

.PHONY: counter-saturation counter-saturation-bad counter-verilator counter-sim counter-verilator-bad \
  counter-sim-bad

counter-saturation: counter-verilator counter-sim
	$(MAKE) --no-print-directory -f tests/proofs/proofs.mk counter-proofs PROOF_BUILD=$(COUNTER_BUILD)/proofs \
	  COUNTER_SOURCES=$(COUNTER_SOURCES)

counter-saturation-bad: counter-verilator-bad counter-sim-bad
	$(MAKE) --no-print-directory -f tests/proofs/proofs.mk counter-proofs-bad PROOF_BUILD=$(COUNTER_BUILD)/proofs \
	  COUNTER_BAD_RTL=$(COUNTER_OLD)

$(COUNTER_OLD)/%.sv:
	mkdir -p $(@D)
	git show $(COUNTER_RELEASE):rtl/top/$*.sv > $@.new
	mv $@.new $@

# $(1) folder, $(2) modules
define counter_build
	mkdir -p $(1)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(COUNTER_THREADS) \
	  --Mdir $(1) --top-module counter_saturation_tb -o counter_saturation_tb $(2) $(COUNTER_TB) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

$(COUNTER_BUILD)/verilator/counter_saturation_tb: $(COUNTER_RTL) $(COUNTER_TB)
	$(call counter_build,$(@D),$(COUNTER_RTL))

$(COUNTER_OLD)/verilator/counter_saturation_tb: $(COUNTER_OLD_RTL) $(COUNTER_TB)
	$(call counter_build,$(@D),$(COUNTER_OLD_RTL))

# every run must end with BENCH PASS and exit 0; $(1) folder, $(2) command, given the seed as +seed
define counter_runs
	@set -e; mkdir -p $(1); for seed in $(COUNTER_SEEDS); do \
	  log=$(1)/seed-$$seed.log; \
	  start=$$(date +%s.%N); \
	  timeout 600 $(2) +seed=$$seed > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  test "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" || { tail -20 $$log; exit 1; }; \
	  printf 'seed %s: BENCH PASS, %.2f s\n' $$seed $$(echo "$$(date +%s.%N) - $$start" | bc); \
	done
endef

# on release 1.1 every run must fail, with every counter wrong in some cycle
define counter_runs_bad
	@set -e; mkdir -p $(1); for seed in $(COUNTER_SEEDS); do \
	  log=$(1)/seed-$$seed.log; \
	  if timeout 600 $(2) +seed=$$seed > $$log 2>&1; then echo "seed $$seed passed on release 1.1"; exit 1; fi; \
	  grep -q 'BENCH FAIL' $$log || { tail -20 $$log; exit 1; }; \
	  for name in $(COUNTER_NAMES); do \
	    grep -Eq "^$$name: .*, [1-9][0-9]* cycles wrong" $$log || { echo "seed $$seed: $$name never wrong"; exit 1; }; \
	  done; \
	  echo "seed $$seed: BENCH FAIL, every counter wrong ($$(grep -c '^ERROR' $$log) errors shown)"; \
	done
endef

counter-verilator: $(COUNTER_BUILD)/verilator/counter_saturation_tb
	$(call counter_runs,$(COUNTER_BUILD)/verilator,$<)

counter-sim:
	$(call counter_runs,$(COUNTER_BUILD)/sim,$(SIM) sim $(COUNTER_RTL) $(COUNTER_TB) --top counter_saturation_tb \
	  --timescale 1ns/1ps --seed $$seed --threads $(COUNTER_THREADS) --cache $(COUNTER_BUILD)/sim/cache)

counter-verilator-bad: $(COUNTER_OLD)/verilator/counter_saturation_tb
	$(call counter_runs_bad,$(COUNTER_OLD)/verilator,$<)

counter-sim-bad: $(COUNTER_OLD_RTL)
	$(call counter_runs_bad,$(COUNTER_OLD)/sim,$(SIM) sim $(COUNTER_OLD_RTL) $(COUNTER_TB) --top counter_saturation_tb \
	  --timescale 1ns/1ps --seed $$seed --threads $(COUNTER_THREADS) --cache $(COUNTER_OLD)/sim/cache)
