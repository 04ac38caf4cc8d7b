# the FFT's flip-flop delay line: unit bench in Verilator and in poppy, and its proofs against a shift register,
# on the checkout's module and on broken copies of it
# run from the repository root: make -f tools/fft_delay.mk fft-delay fft-delay-bad

FFT_DELAY_BUILD ?= build/fft_delay
FFT_DELAY_SEEDS ?= 1 2 3
FFT_DELAY_BAD_SEEDS ?= 1
FFT_DELAY_DEPTHS ?= 1 2 4 8 16 32
FFT_DELAY_THREADS ?= 4
SIM ?= poppy
VERILATOR ?= verilator
PYTHON ?= python3

FFT_DELAY_TB := tb/unit/lane_fft_delay_tb.sv
FFT_DELAY_RTL := rtl/lane/lane_fft_delay_flops.sv

# broken copies, each an edit of one line and the depths whose output it changes
FFT_DELAY_BAD := read_stale pointer_unwrapped depth_short line_held
# a write of the oldest word without a shift, the first edit here, changes nothing since the read word is
# registered: that word is never read between shifts. A stale read takes its place.
FFT_DELAY_EDIT_read_stale := s/oldest_word <= line\[next_oldest\];/oldest_word <= line[oldest];/
FFT_DELAY_REACH_read_stale := 4 8 16 32
FFT_DELAY_EDIT_pointer_unwrapped := s/? $$clog2(DEPTH) : 1/? $$clog2(DEPTH) + 1 : 1/
FFT_DELAY_REACH_pointer_unwrapped := 4 8 16 32
FFT_DELAY_EDIT_depth_short := s/oldest_word <= line\[next_oldest\];/oldest_word <= line[next_oldest + 1'\''b1];/
FFT_DELAY_REACH_depth_short := 4 8 16 32
FFT_DELAY_EDIT_line_held := /g_shift/,$$ s/^      if (shift) begin$$/      if (1'\''b1) begin/
FFT_DELAY_REACH_line_held := 1 2

FFT_DELAY_COPIES := $(FFT_DELAY_BAD:%=$(FFT_DELAY_BUILD)/bad/%/lane_fft_delay_flops.sv)
FFT_DELAY_BAD_BENCHES := $(FFT_DELAY_BAD:%=$(FFT_DELAY_BUILD)/bad/%/verilator/lane_fft_delay_tb)
FFT_DELAY_ERROR_LIMIT := +verilator+error+limit+1000000

.PHONY: fft-delay fft-delay-bad fft-delay-verilator fft-delay-sim fft-delay-proofs $(FFT_DELAY_BAD:%=fft-delay-bad-%)

fft-delay: fft-delay-verilator fft-delay-sim fft-delay-proofs

fft-delay-bad: $(FFT_DELAY_BAD:%=fft-delay-bad-%)

# $(1) folder, $(2) module source
define fft_delay_build
	mkdir -p $(1)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(FFT_DELAY_THREADS) \
	  --Mdir $(1) --top-module lane_fft_delay_tb -o lane_fft_delay_tb $(2) $(FFT_DELAY_TB) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# every run must end with BENCH PASS and exit 0; $(1) folder, $(2) command, given the seed as +seed
define fft_delay_runs
	@set -e; mkdir -p $(1); for seed in $(FFT_DELAY_SEEDS); do \
	  log=$(1)/seed-$$seed.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(2) +seed=$$seed > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  test "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" || { tail -20 $$log; exit 1; }; \
	  printf '%s seed %s: BENCH PASS, %.2f s\n' $(1) $$seed $$(echo "$$(date +%s.%N) - $$start" | bc); \
	done
endef

# on a broken copy every run must fail, with every depth that the edit reaches read wrong;
# $(1) folder, $(2) command, $(3) depths
define fft_delay_runs_bad
	@set -e; mkdir -p $(1); for seed in $(FFT_DELAY_BAD_SEEDS); do \
	  log=$(1)/seed-$$seed.log; \
	  if timeout 300 $(2) +seed=$$seed > $$log 2>&1; then echo "$(1) seed $$seed: passed"; exit 1; fi; \
	  grep -q 'BENCH FAIL' $$log || { tail -20 $$log; exit 1; }; \
	  for depth in $(3); do \
	    grep -Eq "^depth $$depth: .*, [1-9][0-9]* wrong$$" $$log || { echo "$(1) seed $$seed: depth $$depth never wrong"; exit 1; }; \
	  done; \
	  echo "$(1) seed $$seed: BENCH FAIL, depths $(3) wrong"; \
	done
endef

$(FFT_DELAY_BUILD)/verilator/lane_fft_delay_tb: $(FFT_DELAY_RTL) $(FFT_DELAY_TB)
	$(call fft_delay_build,$(@D),$(FFT_DELAY_RTL))

fft-delay-verilator: $(FFT_DELAY_BUILD)/verilator/lane_fft_delay_tb
	$(call fft_delay_runs,$(FFT_DELAY_BUILD)/verilator,$< $(FFT_DELAY_ERROR_LIMIT))

fft-delay-sim:
	$(call fft_delay_runs,$(FFT_DELAY_BUILD)/sim,$(SIM) sim $(FFT_DELAY_RTL) $(FFT_DELAY_TB) --top lane_fft_delay_tb \
	  --timescale 1ns/1ps --seed $$seed --threads $(FFT_DELAY_THREADS) --cache $(FFT_DELAY_BUILD)/sim/cache)

fft-delay-proofs:
	@status=0; for depth in $(FFT_DELAY_DEPTHS); do \
	  $(PYTHON) tests/proofs/fft_delay.py $$depth $(FFT_DELAY_BUILD)/proofs/$$depth || status=1; \
	done; exit $$status

# the edit must change exactly one line, so that a change of the module stops here instead of passing
$(FFT_DELAY_COPIES): $(FFT_DELAY_BUILD)/bad/%/lane_fft_delay_flops.sv: $(FFT_DELAY_RTL) tools/fft_delay.mk
	mkdir -p $(@D)
	sed -e '$(FFT_DELAY_EDIT_$*)' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 1 || { echo "the edit $* does not fit $<"; exit 1; }
	mv $@.new $@

$(FFT_DELAY_BAD_BENCHES): $(FFT_DELAY_BUILD)/bad/%/verilator/lane_fft_delay_tb: \
  $(FFT_DELAY_BUILD)/bad/%/lane_fft_delay_flops.sv $(FFT_DELAY_TB)
	$(call fft_delay_build,$(@D),$<)

$(FFT_DELAY_BAD:%=fft-delay-bad-%): fft-delay-bad-%: $(FFT_DELAY_BUILD)/bad/%/verilator/lane_fft_delay_tb
	$(call fft_delay_runs_bad,$(FFT_DELAY_BUILD)/bad/$*/verilator,$< $(FFT_DELAY_ERROR_LIMIT),$(FFT_DELAY_REACH_$*))
	$(call fft_delay_runs_bad,$(FFT_DELAY_BUILD)/bad/$*/sim,$(SIM) sim $(FFT_DELAY_BUILD)/bad/$*/lane_fft_delay_flops.sv \
	  $(FFT_DELAY_TB) --top lane_fft_delay_tb --timescale 1ns/1ps --seed $$seed --threads $(FFT_DELAY_THREADS) \
	  --cache $(FFT_DELAY_BUILD)/bad/$*/sim/cache,$(FFT_DELAY_REACH_$*))
	@status=0; for depth in $(FFT_DELAY_REACH_$*); do \
	  $(PYTHON) tests/proofs/fft_delay.py $$depth $(FFT_DELAY_BUILD)/bad/$*/proofs/$$depth \
	    --rtl $(FFT_DELAY_BUILD)/bad/$*/lane_fft_delay_flops.sv --expect fail || status=1; \
	done; exit $$status
