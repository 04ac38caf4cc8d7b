# lane back end and lane assembly: model check, lint, unit benches in Verilator and in poppy
# run from the repository root: make -f tools/lane_back.mk back-all

PDK_ROOT ?= /opt/pdk
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BACK_BUILD ?= build/back
BACK_THREADS ?= 4
POPPY ?= poppy
VERILATOR ?= verilator

BACK_SRAM_MODELS := \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

BACK_RTL := \
  rtl/common/sram_tp256x32.sv \
  rtl/common/link_sender.sv \
  rtl/common/link_receiver.sv \
  rtl/lane/lane_detector.sv \
  rtl/lane/lane_drain.sv \
  rtl/lane/lane_result_station.sv

LINK_RTL := \
  rtl/common/link_sender.sv \
  rtl/common/link_receiver.sv \
  rtl/lane/lane_result_station.sv

LANE_RTL := \
  rtl/common/emi_pkg.sv \
  $(BACK_RTL) \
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
  rtl/lane/lane_front.sv \
  rtl/lane/lane_stream_station.sv \
  rtl/lane/lane_config_station.sv \
  rtl/lane/lane_registers.sv \
  rtl/lane/emi_lane.sv

LANE_SRAM_MODELS := \
  $(BACK_SRAM_MODELS) \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

BACK_CASES := $(sort $(patsubst %_stimulus.hex,%,$(wildcard tests/cases/back_*_stimulus.hex)))

# the kit's models and the front end are linted elsewhere; the back end keeps only the bits it needs of its
# sums and shifted values, and the lane leaves its scan ports to the flow
$(BACK_BUILD)/lint.vlt: tools/lane_back.mk
	mkdir -p $(@D)
	printf '%s\n' '`verilator_config' 'lint_off -file "*/sg13g2_sram/verilog/*"' \
	  'lint_off -file "*/lane_fft*"' 'lint_off -file "*/lane_window.sv"' 'lint_off -file "*/lane_magnitude*"' \
	  'lint_off -file "*/lane_frame*"' 'lint_off -file "*/lane_twiddle.sv"' 'lint_off -file "*/lane_cosine.sv"' \
	  'lint_off -rule UNUSEDPARAM -file "*/emi_pkg.sv"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_detector.sv" -match "*_exact*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_detector.sv" -match "*_shifted*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_detector.sv" -match "*_round*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_detector.sv" -match "*_narrow*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_detector.sv" -match "*kept*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_drain.sv" -match "*read_data*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_registers.sv" -match "*write_data*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/lane_stream_station.sv" -match "*smp_in*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/emi_lane.sv" -match "*scan*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/emi_lane.sv" -match "*test_mode*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/emi_lane.sv" -match "*bin_dwell*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/emi_lane.sv" -match "*bin_n_code*"' > $@

.PHONY: back-all back-cases back-model back-error back-lint back-verilator back-random back-sim back-link back-broken

back-all: back-model back-lint back-verilator back-random back-sim back-link back-broken

back-cases:
	python3 tests/cases/gen_back.py

back-model:
	python3 tests/cases/gen_back.py --check

# error of the detectors against ideal ones, a few minutes
back-error:
	python3 -m model.lane_back error 1.0

back-lint: $(BACK_BUILD)/lint.vlt
	$(VERILATOR) --lint-only -Wall -Wno-PINCONNECTEMPTY -DFUNCTIONAL $(BACK_BUILD)/lint.vlt $(LANE_SRAM_MODELS) \
	  $(LANE_RTL) --top-module emi_lane
	$(VERILATOR) --lint-only -Wall -Wno-PINCONNECTEMPTY -DFUNCTIONAL -GMAX_POINTS=128 $(BACK_BUILD)/lint.vlt \
	  $(LANE_SRAM_MODELS) $(LANE_RTL) --top-module emi_lane

$(BACK_BUILD)/verilator/Vlane_back_tb: $(BACK_RTL) tb/unit/lane_back_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(BACK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --Mdir $(@D) --top-module lane_back_tb -o Vlane_back_tb $(BACK_SRAM_MODELS) $(BACK_RTL) \
	  tb/unit/lane_back_tb.sv

# flops without reset and the SRAM contents start random, so no reading may depend on them
$(BACK_BUILD)/verilator_random/Vlane_back_tb: $(BACK_RTL) tb/unit/lane_back_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(BACK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --x-assign unique --x-initial unique --Mdir $(@D) --top-module lane_back_tb -o Vlane_back_tb \
	  $(BACK_SRAM_MODELS) $(BACK_RTL) tb/unit/lane_back_tb.sv

$(BACK_BUILD)/verilator_link/Vlane_link_tb: $(LINK_RTL) tb/unit/lane_link_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(BACK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(@D) --top-module lane_link_tb -o Vlane_link_tb $(LINK_RTL) tb/unit/lane_link_tb.sv

# every case must print BENCH PASS and exit 0
define back_run
	@test -n "$(2)" || { echo "no back-end cases"; exit 1; }
	@set -e; for c in $(2); do \
	  log=$(1)/$$(basename $$c).log; \
	  echo "== $$c"; \
	  $(3) +case=$$c > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q '^BENCH PASS' $$log || { tail -20 $$log; exit 1; }; \
	  grep '^case' $$log; \
	done
endef

back-verilator: $(BACK_BUILD)/verilator/Vlane_back_tb
	$(call back_run,$(BACK_BUILD)/verilator,$(BACK_CASES),$(BACK_BUILD)/verilator/Vlane_back_tb)

back-random: $(BACK_BUILD)/verilator_random/Vlane_back_tb
	$(call back_run,$(BACK_BUILD)/verilator_random,$(BACK_CASES),$(BACK_BUILD)/verilator_random/Vlane_back_tb \
	  +verilator+rand+reset+2 +verilator+seed+7)

$(BACK_BUILD)/sim/back.f: tools/lane_back.mk
	mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(BACK_SRAM_MODELS) $(BACK_RTL) tb/unit/lane_back_tb.sv > $@

$(BACK_BUILD)/sim/link.f: tools/lane_back.mk
	mkdir -p $(@D)
	printf '%s\n' $(LINK_RTL) tb/unit/lane_link_tb.sv > $@

BACK_POPPY = $(POPPY) sim -f $(BACK_BUILD)/sim/$(1).f --top $(2) --timescale 1ns/1ps --seed 1 \
  --threads $(BACK_THREADS) --cache $(BACK_BUILD)/sim/cache_$(1)

back-sim: $(BACK_BUILD)/sim/back.f
	$(call back_run,$(BACK_BUILD)/sim,$(BACK_CASES),$(call BACK_POPPY,back,lane_back_tb))

# a station must keep one word a cycle on every slot while the west side takes a word every cycle
back-link: $(BACK_BUILD)/verilator_link/Vlane_link_tb $(BACK_BUILD)/sim/link.f
	$(BACK_BUILD)/verilator_link/Vlane_link_tb > $(BACK_BUILD)/verilator_link/link.log 2>&1 \
	  || { tail -20 $(BACK_BUILD)/verilator_link/link.log; exit 1; }
	grep -q '^BENCH PASS' $(BACK_BUILD)/verilator_link/link.log
	grep '^FIGURE' $(BACK_BUILD)/verilator_link/link.log
	$(call BACK_POPPY,link,lane_link_tb) > $(BACK_BUILD)/sim/link.log 2>&1 || { tail -20 $(BACK_BUILD)/sim/link.log; exit 1; }
	grep -q '^BENCH PASS' $(BACK_BUILD)/sim/link.log

# the benches must fail on a corrupted expected word and on a west side that takes every other cycle
back-broken: $(BACK_BUILD)/verilator/Vlane_back_tb $(BACK_BUILD)/verilator_link/Vlane_link_tb
	@if $(BACK_BUILD)/verilator/Vlane_back_tb +case=tests/cases/back_drain +corrupt \
	    > $(BACK_BUILD)/verilator/broken.log 2>&1; then echo "bench passed a corrupted case"; exit 1; fi
	@grep -q '^BENCH FAIL' $(BACK_BUILD)/verilator/broken.log
	@if $(BACK_BUILD)/verilator_link/Vlane_link_tb +west_every=2 \
	    > $(BACK_BUILD)/verilator_link/broken.log 2>&1; then echo "link bench passed half the rate"; exit 1; fi
	@grep -q '^BENCH FAIL' $(BACK_BUILD)/verilator_link/broken.log
	@echo "corrupted case and half-rate link fail as they must"

# the part of these benches that the landing checks run; back-lint, back-link and back-error stay out of them
.PHONY: back-test back-bad
back-test: back-model back-verilator back-random back-sim back-broken

# one-line edits of the back end that a case must catch, each with the case and the line that the failing run
# must print. average_upper_complement drops the +1 of a complemented row of the average product's upper digits
BACK_BAD := average_upper_complement
BACK_FILE_average_upper_complement := rtl/lane/lane_detector.sv
BACK_EDIT_average_upper_complement := s/^        average_rows\[digit + 7\]\[7 + 2 \* digit\] = s4_average_digits_upper\[digit - 1\]\[2\];$$/        ;/
BACK_CASE_average_upper_complement := tests/cases/back_band_b
BACK_SIGN_average_upper_complement := ^BENCH FAIL tests/cases/back_band_b: [1-9][0-9]* words differ

back-bad: $(BACK_BAD:%=back-bad-%)

.PRECIOUS: $(BACK_BUILD)/bad/%/copy.sv

# the edit must change exactly one line, so that a change of the module stops here instead of passing
$(BACK_BUILD)/bad/%/copy.sv: tools/lane_back.mk $(BACK_RTL)
	mkdir -p $(@D)
	sed -e '$(BACK_EDIT_$*)' $(BACK_FILE_$*) > $@.new
	test "$$(diff $(BACK_FILE_$*) $@.new | grep -c '^>')" = 1 || { echo "the edit $* does not fit $(BACK_FILE_$*)"; exit 1; }
	mv $@.new $@

back_bad_rtl = $(patsubst $(BACK_FILE_$(1)),$(BACK_BUILD)/bad/$(1)/copy.sv,$(BACK_RTL))

$(BACK_BUILD)/bad/%/verilator/Vlane_back_tb: $(BACK_BUILD)/bad/%/copy.sv tb/unit/lane_back_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(BACK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --Mdir $(@D) --top-module lane_back_tb -o Vlane_back_tb $(BACK_SRAM_MODELS) $(call back_bad_rtl,$*) \
	  tb/unit/lane_back_tb.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# the run must exit non-zero with BENCH FAIL and the edit's own line; a time-out is no fail.
# $(1) log, $(2) command, $(3) sign
define back_run_bad
	@status=0; timeout 300 $(2) +case=$(BACK_CASE_$*) > $(1) 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "$(1): passed"; exit 1; }; \
	test $$status -ne 124 || { echo "$(1): timed out"; exit 1; }; \
	grep -q '^BENCH FAIL' $(1) || { tail -20 $(1); exit 1; }; \
	grep -Eq '$(3)' $(1) || { echo "$(1): no line matching $(3)"; tail -20 $(1); exit 1; }; \
	echo "$(1): exit $$status, $$(grep -c '^word ' $(1)) words shown, $$(grep -E '$(3)' $(1) | head -1)"
endef

$(BACK_BAD:%=back-bad-%): back-bad-%: $(BACK_BUILD)/bad/%/verilator/Vlane_back_tb
	$(call back_run_bad,$(BACK_BUILD)/bad/$*/verilator/run.log,$<,$(BACK_SIGN_$*))
	mkdir -p $(BACK_BUILD)/bad/$*/sim
	printf '%s\n' +define+FUNCTIONAL $(BACK_SRAM_MODELS) $(call back_bad_rtl,$*) tb/unit/lane_back_tb.sv \
	  > $(BACK_BUILD)/bad/$*/sim/back.f
	$(call back_run_bad,$(BACK_BUILD)/bad/$*/sim/run.log,$(POPPY) sim -f $(BACK_BUILD)/bad/$*/sim/back.f \
	  --top lane_back_tb --timescale 1ns/1ps --seed 1 --threads $(BACK_THREADS) --cache $(BACK_BUILD)/bad/$*/sim/cache,$(BACK_SIGN_$*))
