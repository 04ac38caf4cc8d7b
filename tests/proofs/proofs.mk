# equivalence proofs of surviving mutants, with Yosys and sby
# run from the repository root: make -f tests/proofs/proofs.mk proofs proofs-bad

PROOF_BUILD ?= build/proofs
PROOFS := magnitude_sum_valid window_product_a0 frame_output_index
PYTHON ?= python3

.PHONY: proofs proofs-bad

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
