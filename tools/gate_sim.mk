# four-state run of the gate-level scan flush in poppy; every flop starts at x
# $(1) file list, $(2) cache folder; the plusargs follow the call
GATE_FOUR_STATE_TIMEOUT ?= 1800
GATE_FOUR_STATE = timeout $(GATE_FOUR_STATE_TIMEOUT) $(SIM) sim -f $(1) --top scan_flush_tb --timescale 1ns/1ps \
  --seed 1 --threads $(THREADS) --build-threads $(THREADS) --cache $(2) +notimingchecks
