# equivalence proofs of surviving mutants, and proofs of the register map's saturating counters, with Yosys
# and sby
# run from the repository root: make -f tests/proofs/proofs.mk proofs proofs-bad counter-proofs counter-proofs-bad

PROOF_BUILD ?= build/proofs
PROOFS := magnitude_sum_valid window_product_a0 frame_output_index
PYTHON ?= python3

.PHONY: proofs proofs-bad counter-proofs counter-proofs-bad

# each proof must pass
proofs:
	@status=0; for p in $(PROOFS); do \
	  $(PYTHON) tests/proofs/miter.py $$p $(PROOF_BUILD)/$$p || status=1; \
	done; exit $$status

# the same miters on a change that reaches an output must fail
proofs-bad:
	@status=0; for p in $(PROOFS); do \
	  $(PYTHON) tests/proofs/miter.py $${p}_bad $(PROOF_BUILD)/$${p}_bad --expect fail || status=1; \
	done; exit $$status

# each counter against a shadow count capped at 0xFFFFFFFF, proved on the modules in COUNTER_SOURCES
COUNTER_PROOFS := dwells blocked step_lost traces dropped overruns skipped
COUNTER_SOURCES ?= rtl/top
COUNTER_RELEASE ?= 15a9d5d
COUNTER_BAD_RTL ?= $(PROOF_BUILD)/release-1.1

counter-proofs:
	@status=0; for p in $(COUNTER_PROOFS); do \
	  $(PYTHON) tests/proofs/counters.py $$p $(PROOF_BUILD)/counters/$$p --rtl $(COUNTER_SOURCES) || status=1; \
	done; exit $$status

# the same proofs on release 1.1's wrapping counters must fail
$(COUNTER_BAD_RTL)/%.sv:
	mkdir -p $(@D)
	git show $(COUNTER_RELEASE):rtl/top/$*.sv > $@.new
	mv $@.new $@

counter-proofs-bad: $(COUNTER_BAD_RTL)/top_step_queue.sv $(COUNTER_BAD_RTL)/top_sequencer.sv
	@status=0; for p in $(COUNTER_PROOFS); do \
	  $(PYTHON) tests/proofs/counters.py $$p $(PROOF_BUILD)/counters/$${p}_bad --rtl $(COUNTER_BAD_RTL) \
	    --expect fail || status=1; \
	done; exit $$status
