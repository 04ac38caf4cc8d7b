# the top's overlap merge: unit bench in Verilator and in poppy, on the checkout's module and on broken copies of it
# run from the repository root: make top-merge top-merge-bad

PDK_ROOT ?= /opt/pdk
TOPMERGE_BUILD ?= build/top_merge
TOPMERGE_SEEDS ?= 1 2 3
TOPMERGE_THREADS ?= 4
TOPMERGE_TIMEOUT ?= 60
SIM ?= poppy
VERILATOR ?= verilator

TOPMERGE_TB := tb/unit/top_merge_tb.sv
TOPMERGE_RTL := rtl/top/top_merge.sv
TOPMERGE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOPMERGE_MODELS := $(TOPMERGE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TOPMERGE_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v rtl/common/sram_sp256x48.sv

# broken copies, each an edit of one line, and the line that its run must print
TOPMERGE_BAD := bypass_off grant_slow
TOPMERGE_EDIT_bypass_off := s/bypass <= held_valid_next && (held_address_next == compare_address_next);/bypass <= 1'\''b0;/
TOPMERGE_SIGN_bypass_off := ^case revisit: .*, [1-9][0-9]* wrong,
TOPMERGE_EDIT_grant_slow := s/^  assign request = result_waiting & {4{even_cycle}};$$/  logic skip; always_ff @(posedge clk or negedge rst_n) if (!rst_n) skip <= 1'\''b0; else if (even_cycle) skip <= grant_any; assign request = result_waiting \& {4{even_cycle \&\& !skip}};/
TOPMERGE_SIGN_grant_slow := ^case revisit: .* cycles a result, above 2$$

TOPMERGE_COPIES := $(TOPMERGE_BAD:%=$(TOPMERGE_BUILD)/bad/%/top_merge.sv)

.PHONY: top-merge top-merge-bad top-merge-verilator top-merge-sim $(TOPMERGE_BAD:%=top-merge-bad-%)

top-merge: top-merge-verilator top-merge-sim

top-merge-bad: $(TOPMERGE_BAD:%=top-merge-bad-%)

# $(1) folder, $(2) merge source
define topmerge_build
	mkdir -p $(1)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j $(TOPMERGE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --Mdir $(1) --top-module top_merge_tb -o top_merge_tb $(TOPMERGE_MODELS) $(2) $(TOPMERGE_TB) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1) folder, $(2) merge source; the seed is given as $$seed
topmerge_poppy = $(SIM) sim +define+FUNCTIONAL $(TOPMERGE_MODELS) $(2) $(TOPMERGE_TB) --top top_merge_tb \
  --timescale 1ns/1ps --seed $$seed --threads $(TOPMERGE_THREADS) --cache $(1)/cache

# every run must end with BENCH PASS and exit 0; $(1) folder, $(2) command
define topmerge_runs
	@set -e; mkdir -p $(1); for seed in $(TOPMERGE_SEEDS); do \
	  log=$(1)/seed-$$seed.log; \
	  start=$$(date +%s.%N); \
	  timeout $(TOPMERGE_TIMEOUT) $(2) +seed=$$seed > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  test "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" || { tail -20 $$log; exit 1; }; \
	  grep -E '^(case|merge cycles)' $$log | sed "s|^|$(1) seed $$seed: |"; \
	  printf '%s seed %s: BENCH PASS, %.2f s\n' $(1) $$seed $$(echo "$$(date +%s.%N) - $$start" | bc); \
	done
endef

# on a broken copy every run must exit non-zero with BENCH FAIL and the copy's own sign; a time-out is no fail.
# $(1) folder, $(2) command, $(3) sign
define topmerge_runs_bad
	@set -e; mkdir -p $(1); for seed in $(TOPMERGE_SEEDS); do \
	  log=$(1)/seed-$$seed.log; \
	  status=0; timeout $(TOPMERGE_TIMEOUT) $(2) +seed=$$seed > $$log 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "$(1) seed $$seed: passed"; exit 1; }; \
	  test $$status -ne 124 || { echo "$(1) seed $$seed: timed out"; exit 1; }; \
	  grep -q '^BENCH FAIL' $$log || { tail -20 $$log; exit 1; }; \
	  grep -Eq '$(3)' $$log || { echo "$(1) seed $$seed: no line matching $(3)"; tail -20 $$log; exit 1; }; \
	  echo "$(1) seed $$seed: exit $$status, $$(grep -E '$(3)' $$log | head -1), $$(grep '^BENCH FAIL' $$log)"; \
	done
endef

$(TOPMERGE_BUILD)/verilator/top_merge_tb: $(TOPMERGE_RTL) $(TOPMERGE_TB) $(TOPMERGE_MODELS)
	$(call topmerge_build,$(@D),$(TOPMERGE_RTL))

top-merge-verilator: $(TOPMERGE_BUILD)/verilator/top_merge_tb
	$(call topmerge_runs,$(TOPMERGE_BUILD)/verilator,$<)

top-merge-sim:
	$(call topmerge_runs,$(TOPMERGE_BUILD)/sim,$(call topmerge_poppy,$(TOPMERGE_BUILD)/sim,$(TOPMERGE_RTL)))

# the edit must change exactly one line, so that a change of the module stops here instead of passing
$(TOPMERGE_COPIES): $(TOPMERGE_BUILD)/bad/%/top_merge.sv: $(TOPMERGE_RTL) tools/top_merge.mk
	mkdir -p $(@D)
	sed -e '$(TOPMERGE_EDIT_$*)' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 1 || { echo "the edit $* does not fit $<"; exit 1; }
	mv $@.new $@

$(TOPMERGE_BUILD)/bad/%/verilator/top_merge_tb: $(TOPMERGE_BUILD)/bad/%/top_merge.sv $(TOPMERGE_TB) $(TOPMERGE_MODELS)
	$(call topmerge_build,$(@D),$<)

$(TOPMERGE_BAD:%=top-merge-bad-%): top-merge-bad-%: $(TOPMERGE_BUILD)/bad/%/verilator/top_merge_tb
	$(call topmerge_runs_bad,$(TOPMERGE_BUILD)/bad/$*/verilator,$<,$(TOPMERGE_SIGN_$*))
	$(call topmerge_runs_bad,$(TOPMERGE_BUILD)/bad/$*/sim,$(call topmerge_poppy,$(TOPMERGE_BUILD)/bad/$*/sim,$(TOPMERGE_BUILD)/bad/$*/top_merge.sv),$(TOPMERGE_SIGN_$*))
