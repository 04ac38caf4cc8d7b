# tool commands
SYNTH := gatesyn
PNR := $(shell command -v laypnr)
EQUIV := eqcheck
SIM := poppy
# the layout flow copies the netlist of synthesis through its own first step, which needs Yosys
YOSYS := $(shell command -v yosys)
THREADS := 4

# synthesis
# tools/synth.tcl reads the design from these variables; $(1) is the level, $(2) its output folder
SYNTH_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_GATE_MIN_BITS := 1
SYNTH_GATE_MAX_BITS := 8
SYNTH_EFFORT := medium
# the constraints' 0.25 ns of setup uncertainty on clk, and 0.4 ns for what the layout and fill take: the
# 150 MHz lane's multipliers came out of synthesis at 5.4 ns of logic whether split into halves or not
SYNTH_CLOCK_UNCERTAINTY := 0.65
# scan flops come in after the floorplan, and the flow keeps the rest of these out too
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp \
                  sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*

# synthesis reads a copy of the sources taken at its start, which the equivalence check reads again
define synth_run
	rm -rf $(2)/rtl && mkdir -p $(2)/rtl
	cp --parents $$(cat $(2)/files.txt) $(2)/rtl
	sed 's|^|$(2)/rtl/|' $(2)/files.txt > $(2)/sources.txt
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILE_LIST=$(2)/sources.txt SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$(1))" \
	SYNTH_CELL_LIB=$(SYNTH_LIBS) SYNTH_MACRO_LIBS="$(MACRO_SLOW_LIBS_$(1))" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_UNCERTAINTY=$(SYNTH_CLOCK_UNCERTAINTY) \
	SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(SYNTH_GATE_MAX_BITS) \
	SYNTH_RESETS="$(RESETS_$(1))" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_$(1))" SYNTH_SDC=$(SDC_FLOW_$(1)) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1
endef

# equivalence
# $(1) level, $(2) netlist, $(3) work folder; the checker refuses links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan is compared in functional mode, with scan_en
# held at 0 and the scan outputs taken off both sides. The reference reads x where the RTL reads past the
# end of a three-entry FIFO, so an x there may take any value, and the synthesized clock gates stand for
# the enables they replace.
EQUIV_CONTROL_RULE_emi_lane := on
EQUIV_CONTROL_RULE_emi_scan := off
define equiv_run
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) --lib $(SYNTH_LIBS) $(addprefix --lib ,$(MACRO_SLOW_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOX_$(1))) --unit-per-file --ignore-assertions --threads $(THREADS) \
	  --remove-port scan_out --findings $(3)/in/ref.found -o $(3)/in/ref.v $$(cat $(BUILD)/$(1)/synth/sources.txt) \
	  > $(3)/ref.log 2>&1
	python3 scripts/drop_ports.py scan_out < $(2) > $(3)/in/net.v
	cp -r $(BUILD)/$(1)/synth/hints $(3)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS) $(MACRO_SLOW_LIBS_$(1)),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS_$(1)),'$(clock)'))]" \
	  "control_rule: $(EQUIV_CONTROL_RULE_$(1))" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "reset: {$(subst :,: ,$(subst $(space),$(comma) ,$(foreach reset,$(RESETS_$(1)),$(reset):0)))}" \
	  "reset_cycles: 2" \
	  "hints: ['in/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(3)/run.log
endef

# place and route: the flow takes its commands from OPENROAD_EXE
# laypnr's tree builder trades skew for slack unless -max_skew bounds it; its repairs of the routed clock
# tree and of timing on extracted routes, and its layer ranges for the clock trunk, are hooks of their own
PNR_CTS_ARGS := -max_skew 0.05
PNR_HOOKS := tools/post_route.tcl tools/clock_layers.tcl
ORFS_TOOLS = OPENROAD_EXE=$(PNR) YOSYS_EXE=$(YOSYS) NUM_CORES=$(THREADS) PNR_CTS_ARGS="$(PNR_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/post_route.tcl) CLOCK_LAYERS_TCL=$(abspath tools/clock_layers.tcl)
