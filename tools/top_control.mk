# top-level control: vectors, lint, unit bench in Verilator and in poppy
# run from the repository root: make -f tools/top_control.mk topctl-all

TOPCTL_BUILD ?= build/topctl
TOPCTL_THREADS ?= 4
TOPCTL_SEEDS ?= 1 2 3 4
POPPY ?= poppy
VERILATOR ?= verilator

TOPCTL_FILES := tb/unit/top_control.f
TOPCTL_RTL := $(filter rtl/% tb/models/%,$(shell cat $(TOPCTL_FILES)))

# the nominal clocks, and clk slowed to 33 MHz to catch a handshake that leans on the clock ratio
TOPCTL_RUNS := nominal slow
TOPCTL_ARGS_nominal :=
TOPCTL_ARGS_slow := +clk_half_ns=15

.PHONY: topctl-all topctl-vectors topctl-model topctl-lint topctl-verilator topctl-sim topctl-broken

topctl-all: topctl-model topctl-lint topctl-verilator topctl-sim topctl-broken

topctl-vectors:
	python3 tests/cases/topctl_generate.py

topctl-model:
	python3 tests/cases/topctl_generate.py --check

# the upper half of reg_wdata is outside every register
$(TOPCTL_BUILD)/lint.vlt: tools/top_control.mk
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/top_register_port.sv" -match "*reg_wdata*"' > $@

topctl-lint: $(TOPCTL_BUILD)/lint.vlt
	$(VERILATOR) --lint-only -Wall $(TOPCTL_BUILD)/lint.vlt $(TOPCTL_RTL) --top-module top_control
	$(VERILATOR) --lint-only -Wall -GMAX_POINTS=128 $(TOPCTL_BUILD)/lint.vlt $(TOPCTL_RTL) --top-module top_control

$(TOPCTL_BUILD)/verilator/top_control_tb: $(shell cat $(TOPCTL_FILES))
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-ZERODLY -j $(TOPCTL_THREADS) --Mdir $(@D) \
	  --top-module top_control_tb -o top_control_tb -f $(TOPCTL_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# every run must end with BENCH PASS and exit 0; $(1) folder, $(2) command taking the seed as $$seed
define topctl_run
	@set -e; mkdir -p $(1); for seed in $(TOPCTL_SEEDS); do for run in $(TOPCTL_RUNS); do \
	  case $$run in nominal) args="$(TOPCTL_ARGS_nominal)";; slow) args="$(TOPCTL_ARGS_slow)";; esac; \
	  log=$(1)/$$run-$$seed.log; \
	  $(2) $$args > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  test "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" || { tail -20 $$log; exit 1; }; \
	  echo "$$run seed $$seed: BENCH PASS"; \
	done; done
endef

topctl-verilator: $(TOPCTL_BUILD)/verilator/top_control_tb
	$(call topctl_run,$(TOPCTL_BUILD)/verilator,$(TOPCTL_BUILD)/verilator/top_control_tb +verilator+seed+$$seed)

topctl-sim:
	$(call topctl_run,$(TOPCTL_BUILD)/sim,$(POPPY) sim -f $(TOPCTL_FILES) --top top_control_tb --timescale 1ns/1ps \
	  --seed $$seed --threads $(TOPCTL_THREADS) --cache $(TOPCTL_BUILD)/sim/cache)

# the bench must fail on a register vector whose expected value is wrong
topctl-broken: $(TOPCTL_BUILD)/verilator/top_control_tb
	mkdir -p $(TOPCTL_BUILD)/broken
	cp tests/cases/topctl_gate.txt $(TOPCTL_BUILD)/broken/
	python3 -c "import sys; lines = open(sys.argv[1]).readlines(); \
	  n = next(i for i, l in enumerate(lines) if l.startswith('R 0115 ')); \
	  f = lines[n].split(); lines[n] = 'R 0115 %08x\n' % (int(f[2], 16) ^ 1); \
	  open(sys.argv[2], 'w').writelines(lines)" \
	  tests/cases/topctl_registers.txt $(TOPCTL_BUILD)/broken/topctl_registers.txt
	@if $(TOPCTL_BUILD)/verilator/top_control_tb +cases=$(TOPCTL_BUILD)/broken > $(TOPCTL_BUILD)/broken/run.log 2>&1; \
	  then echo "bench passed a wrong register vector"; exit 1; fi
	@grep -q 'BENCH FAIL' $(TOPCTL_BUILD)/broken/run.log
	@grep -m1 'read of 0115' $(TOPCTL_BUILD)/broken/run.log
	@echo "wrong register vector fails as it must"
