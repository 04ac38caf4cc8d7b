# lane front end: lint, unit bench in Verilator and in poppy
# run from the repository root: make -f tools/front.mk front-all

PDK_ROOT ?= /opt/pdk
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRONT_BUILD ?= build/front
FRONT_THREADS ?= 4
POPPY ?= poppy
VERILATOR ?= verilator

FRONT_SRAM_MODELS := \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

FRONT_RTL := \
  rtl/common/sram_sp64x64.sv \
  rtl/lane/lane_cosine.sv \
  rtl/lane/lane_frame_input.sv \
  rtl/lane/lane_window.sv \
  rtl/lane/lane_fft_delay_flops.sv \
  rtl/lane/lane_fft_delay_sram.sv \
  rtl/lane/lane_fft_stage.sv \
  rtl/lane/lane_twiddle.sv \
  rtl/lane/lane_fft.sv \
  rtl/lane/lane_magnitude_root.sv \
  rtl/lane/lane_magnitude.sv \
  rtl/lane/lane_frame_output.sv \
  rtl/lane/lane_front.sv

# cases for MAX_POINTS = 256 and 128
FRONT_CASES_256 := $(sort $(wildcard tests/cases/front_*.hex))
FRONT_CASES_128 := $(sort $(wildcard tests/cases/front128_*.hex))

# the kit's SRAM models are not ours to lint; the front end drops the low bits of its rounded sums on purpose,
# and its stages used at every N compare the N code with 0
$(FRONT_BUILD)/sram_models.vlt: tools/front.mk
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' 'lint_off -file "*/sg13g2_sram/verilog/*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_window.sv" -match "*total*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_fft_stage.sv" -match "*sum_*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_fft_stage.sv" -match "*difference_*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_magnitude_root.sv" -match "*second_left*"' \
	  'lint_off -rule UNSIGNED -file "*/lane_fft_stage.sv"' \
	  'lint_off -rule UNSIGNED -file "*/lane_twiddle.sv"' > $@

.PHONY: front-all front-cases front-model front-lint front-verilator front-sim front-broken

front-all: front-model front-lint front-verilator front-sim front-broken

front-cases:
	python3 tests/cases/gen_front.py

front-model:
	python3 tests/cases/gen_front.py --check

front-lint: $(FRONT_BUILD)/sram_models.vlt
	$(VERILATOR) --lint-only -Wall -Wno-PINCONNECTEMPTY -DFUNCTIONAL $(FRONT_BUILD)/sram_models.vlt $(FRONT_SRAM_MODELS) \
	  $(FRONT_RTL) --top-module lane_front
	$(VERILATOR) --lint-only -Wall -Wno-PINCONNECTEMPTY -DFUNCTIONAL -GMAX_POINTS=128 $(FRONT_BUILD)/sram_models.vlt \
	  $(FRONT_SRAM_MODELS) $(FRONT_RTL) --top-module lane_front

$(FRONT_BUILD)/verilator%/Vlane_front_tb: $(FRONT_RTL) tb/unit/lane_front_tb.sv $(FRONT_BUILD)/sram_models.vlt
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(FRONT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -GMAX_POINTS=$* --Mdir $(@D) --top-module lane_front_tb -o Vlane_front_tb \
	  $(FRONT_BUILD)/sram_models.vlt $(FRONT_SRAM_MODELS) $(FRONT_RTL) tb/unit/lane_front_tb.sv

# every case must print BENCH PASS and exit 0
define front_run
	@test -n "$(2)" || { echo "no front cases"; exit 1; }
	@set -e; for c in $(2); do \
	  log=$(1)/$$(basename $$c .hex).log; \
	  echo "== $$c"; \
	  $(3) +case=$$c > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q '^BENCH PASS' $$log || { tail -20 $$log; exit 1; }; \
	  grep '^case' $$log; \
	done
endef

front-verilator: $(FRONT_BUILD)/verilator256/Vlane_front_tb $(FRONT_BUILD)/verilator128/Vlane_front_tb
	$(call front_run,$(FRONT_BUILD)/verilator256,$(FRONT_CASES_256),$(FRONT_BUILD)/verilator256/Vlane_front_tb)
	$(call front_run,$(FRONT_BUILD)/verilator128,$(FRONT_CASES_128),$(FRONT_BUILD)/verilator128/Vlane_front_tb)

$(FRONT_BUILD)/sim/files.f: tools/front.mk
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(FRONT_SRAM_MODELS) $(FRONT_RTL) tb/unit/lane_front_tb.sv > $@

FRONT_POPPY = $(POPPY) sim -f $(FRONT_BUILD)/sim/files.f --top lane_front_tb --timescale 1ns/1ps --seed 1 \
  --threads $(FRONT_THREADS) --cache $(FRONT_BUILD)/sim/cache$(1) -G MAX_POINTS=$(1)

front-sim: $(FRONT_BUILD)/sim/files.f
	$(call front_run,$(FRONT_BUILD)/sim,$(FRONT_CASES_256),$(call FRONT_POPPY,256))
	$(call front_run,$(FRONT_BUILD)/sim,$(FRONT_CASES_128),$(call FRONT_POPPY,128))

# the bench must fail on a corrupted expected bin
front-broken: $(FRONT_BUILD)/verilator256/Vlane_front_tb
	@if $(FRONT_BUILD)/verilator256/Vlane_front_tb +case=tests/cases/front_n256.hex +corrupt \
	    > $(FRONT_BUILD)/verilator256/broken.log 2>&1; then \
	  echo "bench passed a corrupted case"; exit 1; fi
	@grep -q '^BENCH FAIL' $(FRONT_BUILD)/verilator256/broken.log
	@grep -m1 'expected' $(FRONT_BUILD)/verilator256/broken.log
	@echo "corrupted case fails as it must"

# the part of this bench that the landing checks run; front-lint stays out of them
.PHONY: front-test front-bad
front-test: front-model front-verilator front-sim front-broken

# one-line edits of the front end that a case must catch, each with the size it is built at, the case, and the
# line that the failing run must print. merge_plain_or_code merges a dwell end into the last entry when the
# queue is plain or when the codes match, instead of when both hold
FRONT_BAD := merge_plain_or_code
FRONT_FILE_merge_plain_or_code := rtl/lane/lane_frame_output.sv
FRONT_EDIT_merge_plain_or_code := s/((plain \&\& (entry_code\[tail\] == open_code))/((plain || (entry_code[tail] == open_code))/
FRONT_SIZE_merge_plain_or_code := 128
FRONT_CASE_merge_plain_or_code := tests/cases/front128_stress.hex
FRONT_SIGN_merge_plain_or_code := ^cycle [0-9]+: dwell end [0-9]+ code [0-3] .*, expected [0-9]+ code [0-3]

front-bad: $(FRONT_BAD:%=front-bad-%)

.PRECIOUS: $(FRONT_BUILD)/bad/%/copy.sv

# the edit must change exactly one line, so that a change of the module stops here instead of passing
$(FRONT_BUILD)/bad/%/copy.sv: tools/front.mk $(FRONT_RTL)
	mkdir -p $(@D)
	sed -e '$(FRONT_EDIT_$*)' $(FRONT_FILE_$*) > $@.new
	test "$$(diff $(FRONT_FILE_$*) $@.new | grep -c '^>')" = 1 || { echo "the edit $* does not fit $(FRONT_FILE_$*)"; exit 1; }
	mv $@.new $@

front_bad_rtl = $(patsubst $(FRONT_FILE_$(1)),$(FRONT_BUILD)/bad/$(1)/copy.sv,$(FRONT_RTL))

$(FRONT_BUILD)/bad/%/verilator/Vlane_front_tb: $(FRONT_BUILD)/bad/%/copy.sv tb/unit/lane_front_tb.sv $(FRONT_BUILD)/sram_models.vlt
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(FRONT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -GMAX_POINTS=$(FRONT_SIZE_$*) --Mdir $(@D) --top-module lane_front_tb -o Vlane_front_tb \
	  $(FRONT_BUILD)/sram_models.vlt $(FRONT_SRAM_MODELS) $(call front_bad_rtl,$*) tb/unit/lane_front_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# the run must exit non-zero with BENCH FAIL and the edit's own line; a time-out is no fail.
# $(1) log, $(2) command, $(3) sign
define front_run_bad
	@status=0; timeout 300 $(2) +case=$(FRONT_CASE_$*) > $(1) 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "$(1): passed"; exit 1; }; \
	test $$status -ne 124 || { echo "$(1): timed out"; exit 1; }; \
	grep -q '^BENCH FAIL' $(1) || { tail -20 $(1); exit 1; }; \
	grep -Eq '$(3)' $(1) || { echo "$(1): no line matching $(3)"; tail -20 $(1); exit 1; }; \
	echo "$(1): exit $$status, $$(grep -E '$(3)' $(1) | head -1), $$(grep '^case' $(1))"
endef

$(FRONT_BAD:%=front-bad-%): front-bad-%: $(FRONT_BUILD)/bad/%/verilator/Vlane_front_tb
	$(call front_run_bad,$(FRONT_BUILD)/bad/$*/verilator/run.log,$<,$(FRONT_SIGN_$*))
	mkdir -p $(FRONT_BUILD)/bad/$*/sim
	printf '%s\n' +define+FUNCTIONAL $(FRONT_SRAM_MODELS) $(call front_bad_rtl,$*) tb/unit/lane_front_tb.sv \
	  > $(FRONT_BUILD)/bad/$*/sim/files.f
	$(call front_run_bad,$(FRONT_BUILD)/bad/$*/sim/run.log,$(POPPY) sim -f $(FRONT_BUILD)/bad/$*/sim/files.f \
	  --top lane_front_tb --timescale 1ns/1ps --seed 1 --threads $(FRONT_THREADS) --cache $(FRONT_BUILD)/bad/$*/sim/cache \
	  -G MAX_POINTS=$(FRONT_SIZE_$*),$(FRONT_SIGN_$*))
