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

## Release 1.1

Release 1.1 is made from commit 15a9d5d. `make signoff` ran once from a clean
clone of it, with a build folder that started empty (run release-1.1,
100 minutes with 14 sign-off jobs). It built both levels to GDS, ran
sign-off with `--release` on the lane and then on the top, and both gave
SIGNOFF PASS. It wrote the hand-off views and ran every own check, the
gate-level simulations with SDF and the timing with metal fill among them, and
every one passed. The run ended with exit status 0. Every figure below comes
from that run. The next commit corrected the landing checks' floorplan and scan
check, which counted the lane's spare flip-flops as flip-flops off the chains;
the design and the figures are unchanged by it (record `runs/release-1.1.rst`).

| Target (requirements) | Limit | Measured (release-1.1) |
|---|---|---|
| setup, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | lane +0.576 ns, top +0.987 ns (sign-off); flat across both levels +0.576 ns |
| hold, slow and fast corners | >= 0 | lane +0.140 ns, top +0.149 ns (sign-off); flat +0.126 ns at fast |
| the same with metal fill in the extraction | >= 0 | setup at slow: lane +0.349 ns, top +0.974 ns, flat +0.487 ns; hold at fast: lane +0.142 ns, top +0.148 ns, flat +0.126 ns (fill as grounded metal, `make fill-timing`) |
| each lane against its own budgets, flat | >= 0 | every lane's ports within their budgets at slow and fast |
| gate-level simulation with timing | passes | lane, block (both reset orders) and scan shift with SDF at slow and fast: 14 runs passed, no timing-check message |
| sample path, port to first window register | same for all lanes, at most 5 | 5 cycles in every lane, RTL and final netlist |
| transform interval / N | 1.0 | 1.000 (bench `workload`) |
| merge cycles per result | 1.0 to 2.0 | 2.000 (bench `workload`) |
| clock insertion from the corner port | 5.1 ns | 3.039 ns at slow with derates (2.894 ns without) |
| clock skew across the domain, lanes included | 0.7 ns | 0.507 ns at slow with 5% derates, 0.229 ns without; the top's registers 0.059 ns after the lanes' mean, lane `clk` pins within 0.011 ns |
| clock gating throughout | | 328 gates in the top, 961 in the lane; no enable late or untimed; what stays ungated follows the rule of the specification, section Clock gating |
| hold buffers | under 10% of cell area | 3.03% over the top and four lanes (lane 2.87%, top 4.82%) |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | VDD 0.093% + 0.079% = 0.173%, VSS 0.203% + 0.075% = 0.277% |
| starting utilization | 52% | 51.97% over the whole core (placed 63.56%) |
| plain channels between lanes | at most 40 um | 20.16 um, 996 of 996 hop wires straight on Metal3 |
| spare cells | | 2% of the lane's cells and 4% of the top's, 54 and 28 clusters of 20 gates and 2 flip-flops; `ID[7:0]` from kept tie cells |
| lane cells (estimate 19,000) | | 46,946 after synthesis, 59,277 routed |
| top cells (estimate 13,000) | | 10,122 after synthesis, 16,864 routed |
| power, workload at the typical corner | | 279.7 mW with the four lanes (65.6 mW a lane) |
| coverage (90% lines and branches) | | top 99.2% and 97.8%, lane 99.6% and 97.5% |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | | top 27 of 30 and 20 of 20; lane 27 of 30 and 20 of 20 |
| block views against flat timing | 2% or 20 ps | every port at slow and fast, in both modes, within 4.2 ps |
| the kit's whole DRC deck with fill | no marker | top none; lane TM2.c alone (TopMetal2 is the top's over the lanes) |

Figures name the run in `runs/runs.csv`, with its record in `runs/`. The SRAM
timing comes from the PDK's Liberty views. `doc/bus_table.rst` lists every
top-level bus hop by hop from the routed database, `doc/spare_cells.rst` lists
the spare clusters, and `doc/integration.rst` is the chip team's reference.

**Changed since 1.0.**
- Both levels carry spare gates and flip-flops for metal-only changes, and
  `ID[7:0]` is a revision field driven from kept tie cells, 0x01 in this
  release; the reset value of `ID` stays 0x454D5301 (run spares-1, integration
  notes section Spare cells and metal-only changes).
- A buffer at the `reg_clk` pin keeps the 0.8 mm wire to the register domain's
  tree inside the block's arcs, and the views now match the flat run within
  4.2 ps; 1.0 missed 24 holds at slow by up to 20.5 ps (views-3).
- The top's GDS has Activ and GatPoly fill outside its cells, and the kit's
  whole deck leaves no marker on the top (fill-2).
- `make fill-timing` times both levels and the flat run with the fill in the
  extraction. On 1.0 the fill took the lane's setup to -0.004 ns; the lane's
  ECO stage now repairs with 15% more capacitance for fill (fill-2).
- `make gate-sdf` simulates the final netlists with SDF from sign-off's
  parasitics at slow and fast (verification document, section Gate-level
  simulation with delays).

**Open.** Three mutants survive on argument alone: lane mutant 6 and top
mutants 18 and 23 (`doc/verification.rst`, section Mutants). The fill is
timed as grounded metal, which overstates its load, and sign-off's own
extraction does not read fill. Crosstalk, electromigration and dynamic IR
drop were not run (`doc/integration.rst`, section Estimates and checks not
run).

**RTL freeze.** The RTL was frozen at commit 536a7e3. It changed after the
freeze only in the top: for clock gating and `SKIPPED` (commit 96bff60), as the
design review and the pending clock-gating item asked, and for the revision
field of `ID` (commit 133b80b), so that the revision can change in metal. The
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
alignment simulation, the proofs of surviving mutants, and the flow with its stage checks, the equivalence proof
of the lane after global placement, sign-off's early checks on both levels and
the floorplan and scan check.

    make signoff

builds both levels to GDS from a clean checkout, ECO stage and metal fill
included, runs sign-off with `--release` on the lane and then on the top,
writes the hand-off views, and then runs the project's own checks (flat
timing, clock domain, hold buffers, utilization, summed IR drop, bus table,
scan flush, alignment on the netlist, four-state reset simulation, the block's
views against flat timing, `fill-timing` and `gate-sdf`). It runs outside CI
and took 100 minutes with 14 sign-off jobs in release-1.1. Of that,
`make fill-timing` (each level and the flat run timed with and without the
metal fill in the extraction) took 19 minutes and `make
gate-sdf` (the gate-level simulations with SDF at slow and fast) about
7 minutes; each can also run alone on a finished build. `make decks`
then runs the kit's whole DRC deck, extra and density rules included, on each
level (about 1.5 hours). `make final` builds both levels to GDS, `make handoff`
writes the hand-off views to `build/handoff/` (listed in `doc/integration.rst`,
with checksums), `make images` draws the pictures and `make spare-table
SPARE_RUN=NAME` writes `doc/spare_cells.rst`. Each own check is a target with a
`-bad` twin that shows it failing on a bad input (`doc/verification.rst`).
`build/` may be a link to a cache folder.
