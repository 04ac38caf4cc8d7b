# Annecy-TDS EMI scan detector

Annecy-TDS is the four-lane FFT time-domain EMI scan detector of an automotive
EMC test receiver that runs CISPR 25 scans. Four channelizer subbands enter on
the west edge. Each goes to a lane (`emi_lane`, hardened once and placed four
times) that windows the samples, transforms them with a streaming FFT of 64, 128
or 256 points, takes the magnitude of every bin and keeps peak, quasi-peak and
average detectors for each bin through a dwell. The top level (`emi_scan`)
merges the four subbands into one trace per dwell and sends it to the host over
a 64-bit valid/ready link. A request/acknowledge register port on its own
20 MHz clock configures the block. The design is built in IHP SG13G2 for a
133 MHz core clock, with 19 SRAMs.

![Routed top level](doc/images/emi_scan.png)

The routed top level: the top column at the west edge with its three turned
SRAMs, the four lanes as hardened blocks from west to east, and the clock trunk
along the south corridor. The magenta boxes mark the spare-cell clusters.
`doc/images/emi_lane.png` shows the routed lane with its own clusters. Both
pictures are made by `make images`.

## Release 1.2

Release 1.2 is revision 0x02 of the block, made in metal alone on the base
layers of release 1.1. The seven counters of the register map saturate at
0xFFFFFFFF instead of wrapping, and `ID[7:0]` reads 0x02. Release 1.2 is made
from commit 449edbd. `make signoff` ran once from a clean clone of it,
with a build folder that started empty (run release-1.2, 175
minutes with 10 sign-off jobs, beside other runs). It built the lane and the top's base layers
from release 1.1's sources, mapped the change onto the top's spare cells as
the flow variant `metal_eco`, ran sign-off with `--release` on the lane and
then on the patched top, and both gave SIGNOFF PASS. The top's `frozen` check
found its base layers, pins, pin order and outline unchanged against release
1.1's routed top. The run wrote the hand-off views and ran every own check,
and every one passed. The run ended with exit status 0. Every figure below
comes from that run unless its row names another (record
`runs/release-1.2.rst`). The clone stood outside the workspace that holds the
locked limits, so sign-off's `lock` check gave N/A there; `signoff lock`
passed in the working checkout on the same commit.

| Target (requirements) | Limit | Measured (release-1.2) |
|---|---|---|
| setup, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | lane +0.576 ns, top +0.961 ns (sign-off); flat across both levels +0.576 ns |
| hold, slow and fast corners | >= 0 | lane +0.140 ns, top +0.149 ns (sign-off); flat +0.125 ns at fast |
| the same with metal fill in the extraction | >= 0 | setup at slow: lane +0.349 ns, top +0.714 ns, flat +0.487 ns; hold at fast: lane +0.142 ns, top +0.148 ns, flat +0.126 ns (fill as grounded metal, `make fill-timing`) |
| each lane against its own budgets, flat | >= 0 | every lane's ports within their budgets at slow and fast |
| gate-level simulation with timing | passes | lane, block (both reset orders) and scan shift with SDF at slow and fast: 14 runs passed, no timing-check message |
| metal-only change | base layers of release 1.1 | 99 spare cells of the top in use; no cell added, moved, resized or removed; masks Metal1 to Metal5 and Via1 to Via4 change, nothing below Metal1 nor the top metals (record `runs/metal-eco-1.rst`) |
| counters saturate | every counter | all seven hold 0xFFFFFFFF while the others count, in a unit testbench and by one proof each; both fail on release 1.1 (run counters-1) |
| sample path, port to first window register | same for all lanes, at most 5 | 5 cycles in every lane, RTL and final netlist |
| transform interval / N | 1.0 | 1.000 (bench `workload`) |
| merge cycles per result | 1.0 to 2.0 | 2.000 (bench `workload`) |
| clock insertion from the corner port | 5.1 ns | 3.039 ns at slow with derates (2.894 ns without) |
| clock skew across the domain, lanes included | 0.7 ns | 0.507 ns at slow with 5% derates, 0.229 ns without; lane `clk` pins within 0.011 ns |
| clock gating throughout | | 328 gates in the top, 961 in the lane, as in release 1.1; the two saturation flags are one-bit flags, ungated by the rule of the specification, section Clock gating |
| hold buffers | under 10% of cell area | 3.03% over the top and four lanes (lane 2.87%, top 4.82%) |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | VDD 0.093% + 0.079% = 0.173%, VSS 0.203% + 0.075% = 0.277% |
| starting utilization | 52% | 51.97% over the whole core (placed 63.56%) |
| plain channels between lanes | at most 40 um | 20.16 um, 996 of 996 hop wires straight on Metal3 |
| spare cells | | 2% of the lane's cells and 4% of the top's, 54 and 28 clusters of 20 gates and 2 flip-flops; 99 of the top's in use, none of the lane's |
| lane cells (estimate 19,000) | | 46,946 after synthesis, 59,277 routed |
| top cells (estimate 13,000) | | 10,270 after synthesis of revision 0x02 (10,122 of release 1.1), 16,864 routed |
| power, workload at the typical corner | | 279.7 mW with the four lanes (65.6 mW a lane) |
| coverage (90% lines and branches) | | top 98.9% and 97.5%, lane 99.6% and 97.5% |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | | top 27 of 30 and 20 of 20; lane 27 of 30 and 20 of 20 |
| block views against flat timing | 2% or 20 ps | every port at slow and fast, in both modes, within 4.2 ps |
| the kit's whole DRC deck with fill | no marker | top none after the change (decks-4); lane TM2.c alone, unchanged since release 1.1 (TopMetal2 is the top's over the lanes) |

Figures name the run in `runs/runs.csv`, with its record in `runs/`. The SRAM
timing comes from the PDK's Liberty views. `doc/bus_table.rst` lists every
top-level bus hop by hop from the routed database, `doc/spare_cells.rst` lists
the spare clusters and those in use, and `doc/integration.rst` is the chip
team's reference. `doc/images/emi_scan_metal_eco.png` shows the part of the
top that the metal change touched.

**Changed since 1.1.** Only the top changed, and only in metal.
- `DWELLS`, `TRACES`, `OVERRUNS`, `DROPPED`, `BLOCKED`, `STEP_LOST` and
  `SKIPPED` saturate at 0xFFFFFFFF, and `ID` reads 0x454D5302 (Interface
  document, section Registers). The trace number in the header stops at
  0xFFFF once `TRACES` has saturated.
- The patch (`flow/emi_scan/metal_patch.tcl`) is mapped onto 99 spare gates and
  flip-flops of release 1.1's routed top, and the nets of the revision ties of
  bits 0 and 1 are swapped; 320 nets are routed again (record
  `runs/metal-eco-1.rst`). Sign-off compares the patched netlist with the
  synthesis of the new RTL.
- A unit testbench and seven proofs show each counter saturating
  (verification document, section Counter saturation); the landing checks run
  them.

**Open.** Three mutants survive on argument alone: lane mutant 6 and top
mutants 18 and 23 (`doc/verification.rst`, section Mutants). The carry-in-flight
term of the summed counters is redundant logic, so a fault there is seen by no
test. The patch was mapped by hand from the new RTL and is tied to it by the
equivalence and RTL checks, not by synthesis onto the pool. The fill is timed
as grounded metal, which overstates its load, and sign-off's own extraction
does not read fill. Crosstalk, electromigration and dynamic IR drop were not
run (`doc/integration.rst`, section Estimates and checks not run).

## Release 1.1

Release 1.1 is made from commit 15a9d5d and stays buildable from it (run
release-1.1, record `runs/release-1.1.rst`). Both levels gave SIGNOFF PASS with
`--release`, every own check passed, and `make signoff` ended with exit status
0 in 100 minutes. Setup was +0.576 ns in the lane and +0.987 ns in the top,
hold +0.140 ns and +0.149 ns, and the block drew 279.7 mW. It added the spare
cells and the revision ties, the buffer at the `reg_clk` pin that brought the
views within 4.2 ps of the flat run, Activ and GatPoly fill at the top, the
timing with fill and the gate-level simulations with SDF. Its counters wrap
and its `ID` reads 0x454D5301.

**RTL freeze.** The RTL was frozen at commit 536a7e3. It changed after the
freeze only in the top: for clock gating and `SKIPPED` (commit 96bff60), as the
design review and the pending clock-gating item asked, and for the revision
field of `ID` (commit 133b80b), so that the revision can change in metal, and
for the saturating counters and revision 0x02 of release 1.2 (commits ac8e15e
and 3ca920e), which the layout takes in metal alone. The
outline was derived from the synthesized areas at the freeze, at 52% starting
utilization and 3:1, and is fixed with it:

| Level | Die (um) | Die area (um2) | Core (um) |
|---|---|---|---|
| `emi_scan` | 5,279.52 x 1,806.84 | 9,539,248 | 5,239.20 x 1,746.36 |
| `emi_lane` | 1,157.28 x 1,716.12 | 1,986,031 | 1,155.36 x 1,716.12 |

## Release 1.0

Release 1.0 is made from commit 5186d70 (run release-1.0, record
`runs/release-1.0.rst`). Both levels gave SIGNOFF PASS with `--release`, but
the run ended with exit status 2: the views missed the flat port timing on 24
register-domain holds at slow by 0.3 to 0.5 ps beyond the 20 ps tolerance.
Setup was +0.149 ns in the lane and +0.960 ns in the top, hold +0.138 ns and
+0.159 ns, and the block drew 277.0 mW. It stays buildable from its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lane/`, `top/`, and `common/` (SRAM, clock-gate and synchronizer wrappers, the result-link sender and receiver) |
| `model/` | bit-accurate reference model in Python |
| `tb/` | top-level testbench, alignment simulation, unit testbenches |
| `tests/cases/` | test inputs and expected results, with their generators |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | layout flow settings and hooks: floorplan, pins, power grid, scan, stations, clock trunk, ECO |
| `scripts/` | outline derivation, floorplan and scan check, and the own checks on the layouts |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `doc/` | specification, interface, lane budgets, design review, integration notes, verification |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the team's tool commands, synthesis script, versions and which tool runs each step |

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy and the KLayout module,
Yosys with sby and Yices for the proofs, and the IHP SG13G2 PDK (`ihp-sg13g2`)
in `$PDK_ROOT`. Synthesis, the router, the simulator and the
equivalence check are the team's tools, named in `tools/README.rst`.

## Use

The landing checks run with:

    make test

They run sign-off's source checks (lock, design, bench, coverage, mutants), the
alignment simulation, the proofs of surviving mutants, the counter saturation
testbench and proofs, the FFT delay line's testbench and proofs with their
broken copies, and the flow with its stage checks, the equivalence proof of the
lane after global placement, sign-off's early checks on both levels and the
floorplan and scan check.

    make signoff

builds both levels to GDS from a clean checkout, ECO stage and metal fill
included, runs sign-off with `--release` on the lane and then on the top,
writes the hand-off views, and then runs the project's own checks (flat
timing, clock domain, hold buffers, utilization, summed IR drop, bus table,
scan flush, alignment on the netlist, four-state reset simulation, the block's
views against flat timing, `fill-timing` and `gate-sdf`). It runs outside CI.
`make fill-timing` (each level and the flat run timed with and without the
metal fill in the extraction) and `make gate-sdf` (the gate-level simulations
with SDF at slow and fast) can also run alone on a finished build. `make decks`
then runs the kit's whole DRC deck, extra and density rules included, on each
level (about 1.5 hours). `make final` builds both levels to GDS, `make handoff`
writes the hand-off views to `build/handoff/` (listed in `doc/integration.rst`,
with checksums), `make images` draws the pictures, `make spare-table
SPARE_RUN=NAME` writes `doc/spare_cells.rst` and `make power-breakdown` splits
sign-off's power of each level by class, unit and register group into
`build/checks/`. Each own check is a target with a `-bad` twin that shows it
failing on a bad input (`doc/verification.rst`).
`build/` may be a link to a cache folder.
