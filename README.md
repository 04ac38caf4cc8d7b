# Annecy-TDS EMI scan detector

Annecy-TDS is the four-lane FFT time-domain EMI scan detector of an automotive
EMC test receiver that runs CISPR 25 scans. Four channelizer subbands enter on
the west edge. Each goes to a lane (`emi_lane`, hardened once and placed four
times) that windows the samples, transforms them with a streaming FFT of 64, 128
or 256 points, takes the magnitude of every bin and keeps peak, quasi-peak and
average detectors for each bin through a dwell. The top level (`emi_scan`)
merges the four subbands into one trace per dwell and sends it to the host over
a 64-bit valid/ready link. A request/acknowledge register port on its own
20 MHz clock configures the block. The design is built in IHP SG13G2 with 19
SRAMs, in two speed grades: release 1.4 runs the core clock at 150 MHz
(6.666 ns), release 1.3 at 133 MHz (7.5 ns).

![Routed top level](doc/images/emi_scan.png)

The routed top level: the top column at the west edge with its three turned
SRAMs, the four lanes as hardened blocks from west to east, and the clock trunk
along the south corridor. The magenta boxes mark the spare-cell clusters.
`doc/images/emi_lane.png` shows the routed lane with its own clusters. Both
pictures are made by `make images`.

## Release 1.4 (150 MHz grade, not yet released)

Release 1.4 is the block's 150 MHz speed grade: `clk` at 6.666 ns, with the
function, register map (apart from `ID`, which reads 0x454D5304), SRAMs, levels,
ports and outline of release 1.3. It is signed off under its own
configurations, `signoff/emi_lane_150.toml` and `signoff/emi_scan_150.toml`,
which include the grade's locked limits. The 133 MHz configurations are left to
release 1.3's commit, since the grade's constraints, lane budgets and layouts
replace the 133 MHz ones in this branch.

Release 1.4 has not been recorded as a release. The first release run
(run release-1.4-a, commit 90519ca) stopped when the lane's sign-off failed
its `record` check on figures recorded from an earlier layout
(`runs/release-1.4-a.rst`); the figures were then recorded from the layouts to
be released (runs signoff-lane-12 and signoff-top-13). `make signoff` from a
clean clone of commit 9cc3ccf (run handoff-1, `runs/handoff-1.rst`, 8,827 s)
built both levels byte-identical to those layouts, gave SIGNOFF PASS at both
levels with `--release`, `lock` included, wrote the hand-off views and ran the
own checks: every one passed but the summed IR drop check, which stopped on a
fault of its own script (it expected the report name `emi_lane`, not the
grade's `emi_lane_150`) and exited with status 2. The check is mended in
commit 0bd8612 and passes on that run's output. `make signoff` from a clean
clone of commit 6562b85 (run handoff-2, `runs/handoff-2.rst`, 8,398 s) then
ended with exit status 0: both levels SIGNOFF PASS with `--release` on the
same GDS, and every own check passed with handoff-1's figures.

The hand-off constraints of each mode are those that sign-off timed: the
`func` files hold `scan_en` at 0 and carry none of the layout flow's
exceptions on it, and the lane's hand-off Liberty views are written from the
same constraints (`doc/integration.rst`, section Hand-off views, with the
checksums of run handoff-1).

What was changed for the grade, each change from the timing of release 1.3's
layout at 6.666 ns (record `runs/timing-1.rst`, tables by unit and cause in
`runs/timing-1-survey.rst`, made by `make timing-survey`):

- Synthesis builds `clk` with 0.65 ns of setup uncertainty, 0.4 ns beyond the
  constraints, for the layout and the metal fill that its estimate does not
  see. A split of the twiddle multiplies over two cycles was tried first: it
  gained no logic depth, since synthesis spends whatever the cycle leaves, and
  cost 7.6 mW a lane, so it was taken back.
- The FFT's circular delay lines register the word they read, one shift
  ahead, so the butterflies start from a flip-flop (no change of latency).
- The lane's hop budgets are I = 3.50 ns and O = 3.30 ns, split unevenly for
  lane 0's inputs from the top (`doc/lane_budgets.rst`; Design review, section
  150 MHz speed grade, row S2), and its scan outputs are held to 4.6 ns for the
  top's scan ports.
- The top column's SRAM pin channels are 30 um, which widens the gap beside
  lane 0 from 68 to 88 um; at 40 um the top's route left shorts on Metal5 over
  the last SRAM's corner.
- The routed repair aims at the metal fill's cost: +0.45 ns in the lane and in
  the top.
- The review rows S1 to S4 of the grade are in `doc/design_review.rst`, with a
  merge unit testbench at N = 256 with two lanes enabled (row S3,
  `tb/unit/top_merge_tb.sv`).

Figures of run handoff-1 (`make signoff` from a clean clone of 9cc3ccf), which
handoff-2 repeated, unless a row names another run:

| Target (requirements) | Limit | Measured |
|---|---|---|
| setup, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | lane +0.240 ns, top +0.357 ns (sign-off); flat +0.146 ns |
| hold | >= 0 | lane +0.122 ns, top +0.146 ns (sign-off); flat +0.122 ns at fast |
| setup with fill in the extraction, slow (own check: no negative slack) | +0.10 ns | lane +0.098 ns, top +0.045 ns, flat +0.046 ns (`make fill-timing`); missed by 2 ps in the lane and 55 ps in the top; hold at fast with fill: flat +0.056 ns |
| each lane against its own budgets, flat | > 0 | every lane within its budgets at slow and fast in both modes; lane 0's thinnest input margin +0.369 ns at fast, output +0.372 ns at fast |
| clock insertion, skew, lane spread | 5.1 ns, 0.7 ns, 0.2 ns | insertion 2.822 ns and skew 0.463 ns at slow with derates (2.688 and 0.204 ns without); the lane's own spread 0.176 ns, lane `clk` pins within 0.028 ns, the top's branch 0.033 ns after lane 0's mean (`make check-clock_domain`) |
| hold buffers | under 10% of cell area | 2.91% over the top and four lanes (lane 2.65%, top 6.03%) |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | VDD 0.087% + 0.072% = 0.159%, VSS 0.084% + 0.068% = 0.152% (handoff-2; the summed check stopped on its own fault in handoff-1) |
| starting utilization | 52% | 53.27% over the whole core |
| sample path, throughput | 5 cycles, 1.0, 1.0 to 2.0 | 5 cycles in every lane; 1.000 and 2.000 |
| plain channels and hop wires | straight | 996 of 996 hop wires straight; every hop of the bus table meets setup and hold |
| scan | every flip-flop on a chain | 18 chains, 504 spare flip-flops among them, flushed at gate level, longest 2,880 cycles |
| block views against flat timing | 2% or 20 ps | every port at slow and fast, in both modes, within 3.6 ps |
| gate-level simulation with SDF | passes | 14 runs passed |
| power on the workload, typical | 280 mW | 257.23 mW with the four lanes, 59.44 mW a lane; release 1.3 took 222.87 mW, 250.76 mW scaled to 150 MHz |
| coverage, mutants | 90%; sign-off's bars | lane 99.64% and 97.54%, 27 of 30 and 19 of 20; top 98.95% and 97.55%, 26 of 30 and 20 of 20 |
| the kit's whole DRC deck | no marker but the lane's TM2.c | lane: TM2.c alone (decks-7, on the same lane GDS); top: no marker in its 862 rules, density included (decks-8, on the top GDS of handoff-1, dcea413e...) |

**Power before and after** (record `runs/power-3.rst`, from signoff-lane-11
and signoff-top-12):

| Class | Release 1.3 (mW) | Release 1.3 at 150 MHz (mW) | 150 MHz grade (mW) |
|---|---|---|---|
| lane flip-flops | 20.98 | 23.60 | 24.31 |
| lane clock-tree buffers | 13.54 | 15.23 | 16.10 |
| lane clock gates | 3.19 | 3.59 | 3.91 |
| lane combinational logic | 7.98 | 8.98 | 8.84 |
| lane hold cells, SRAMs and spares | 5.77 | 6.49 | 6.60 |
| one lane | 51.47 | 57.91 | 59.77 |
| the top's own cells | 16.98 | 19.10 | 19.62 |
| block | 222.87 | 250.76 | 258.69 |

**Open in release 1.4.** No release record (`runs/release-1.4.rst`) is
written, though run handoff-2 is a clean `make signoff` that ended with exit
status 0. Setup with fill is below the +0.10 ns target at all three
levels. New surviving mutants rest on argument: lane 109 and top 20,
each in the circular delay line, change no output (`doc/verification.rst`,
section Mutants). The carried items of release 1.3 below stay open.

## Release 1.3

Release 1.3 is revision 0x03 of the block, on new base layers. It takes the
block's power on the workload from 279.7 mW to 222.9 mW, keeps every other
target of the table below that was measured (the top's extra DRC rules had not
finished), and puts the spare flip-flops on the scan chains, so that a metal
change that uses one keeps it scanned. Its function is that of release 1.2,
with `ID` reading 0x454D5303. Release 1.3 is made from commit d2ae081. `make
signoff` ran once from a clean clone of it, with a build folder that started
empty (run release-1.3, 128 minutes with 8 sign-off jobs, beside the kit's
whole deck on the working build). It built both levels to GDS, ran sign-off
with `--release` on the lane and then on the top, and both gave SIGNOFF PASS. The run wrote the hand-off views and ran every own check,
and every one passed. The run ended with exit status 0. Every figure below
comes from that run unless its row names another (record
`runs/release-1.3.rst`).

| Target (requirements) | Limit | Measured (release-1.3) |
|---|---|---|
| setup, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | lane +0.657 ns, top +0.812 ns (sign-off); flat across both levels +0.653 ns |
| hold, slow and fast corners | >= 0 | lane +0.137 ns, top +0.158 ns (sign-off); flat +0.137 ns at fast |
| setup with metal fill in the extraction, slow (crosstalk is not analysed) | +0.10 ns | lane +0.355 ns, top +0.681 ns, flat +0.351 ns (fill as grounded metal, `make fill-timing`), the fill spending 0.30 ns of the lane's margin and 0.13 ns of the top's; hold at fast with fill: lane +0.139 ns, top +0.156 ns, flat +0.086 ns |
| each lane against its own budgets, flat | > 0 | every lane's ports within their budgets at slow and fast in both modes; lane 0's thinnest is input_max +0.290 ns at slow (release 1.2: output_min +0.016 ns at fast, now +0.507 ns) |
| gate-level simulation with timing | passes | lane, block (both reset orders) and scan shift with SDF at slow and fast: 14 runs passed, no timing-check message |
| sample path, port to first window register | same for all lanes, at most 5 | 5 cycles in every lane, RTL and final netlist |
| transform interval / N | 1.0 | 1.000 (bench `workload`) |
| merge cycles per result | 1.0 to 2.0 | 2.000 (bench `workload`) |
| clock insertion from the corner port | 5.1 ns | 3.137 ns at slow with derates (2.987 ns without) |
| clock skew across the domain, lanes included | 0.7 ns | 0.621 ns at slow with 5% derates, 0.339 ns without; lane `clk` pins within 0.062 ns |
| full scan and clock gating throughout | | every flip-flop on a chain, the 504 spare flip-flops included; 327 gates in the top, 962 in the lane |
| hold buffers | under 10% of cell area | 3.10% over the top and four lanes (lane 2.74%, top 7.26%) |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | VDD 0.090% + 0.062% = 0.152%, VSS 0.066% + 0.059% = 0.125% |
| starting utilization | 52% | 52.62% over the whole core (placed 64.99%) |
| plain channels between lanes | at most 40 um | 20.16 um, 996 of 996 hop wires straight on Metal3 |
| spare cells | | 2% of the lane's cells and 4% of the top's, 56 and 28 clusters of 20 gates and 2 scan flip-flops; none in use |
| lane cells (estimate 19,000) | | 48,521 after synthesis, 62,604 routed |
| top cells (estimate 13,000) | | 10,216 after synthesis, 17,783 routed |
| power, workload at the typical corner | 250 mW | 222.9 mW with the four lanes, 51.5 mW a lane (release 1.2: 279.7 mW and 65.6 mW) |
| coverage (90% lines and branches) | | top 98.95% and 97.54%, lane 99.64% and 97.53% |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | | top 27 of 30 and 20 of 20; lane 27 of 30 and 20 of 20 |
| block views against flat timing | 2% or 20 ps | every port at slow and fast, in both modes, within 4.2 ps |
| the kit's whole DRC deck with fill | no marker but the lane's TM2.c | lane TM2.c alone (decks-5, on the release GDS); top: no marker in the main, extra and density rules (decks-6, on the release GDS, run alone after this release was recorded, 2,393 s) |

**Power before and after.** Sign-off's power check on the same workload at
the typical corner, split by `make power-breakdown` (records
`runs/power-1.rst` and `runs/power-2.rst`):

| Class | Release 1.2 (mW) | Release 1.3 (mW) |
|---|---|---|
| lane flip-flops | 31.19 | 20.98 |
| lane clock-tree buffers | 17.29 | 13.54 |
| lane clock gates | 4.01 | 3.19 |
| lane combinational logic | 7.08 | 7.98 |
| lane hold cells, SRAMs and spares | 6.02 | 5.77 |
| one lane | 65.58 | 51.47 |
| the top's own cells | 17.39 | 16.98 |
| block, four lanes and the top | 279.71 | 222.87 |

**Changed since 1.2.**
- The FFT's flip-flop delay lines of four words and more are circular
  buffers: a sample writes only the oldest word, so one word is clocked per
  sample instead of the whole line (Annecy-TDS specification, section Power).
  The lines of stages 3 to 6 took 19.2 mW of each lane in release 1.2 and
  take 7.5 mW now. A unit testbench and a proof a depth show the line equal to
  a shift register once it is full (verification document, section FFT delay
  line).
- Both spare flip-flops of a cluster are scan flip-flops with `D` and `RESET_B`
  tied, spliced into the nearest link of a `clk` chain, and the floorplan and
  scan check fails a spare flip-flop that is in use and stands on no chain. The
  top's clusters follow the registers of the step queue and the sequencer,
  which hold the event counters (integration notes, section Spare cells and
  metal-only changes).
- Lane 0's ports that meet the top's own logic are held to the lane's budgets
  by bounds that the top's flow reads: its result outputs get hold padding at
  the top's receivers and its inputs from the top a maximum delay. Lane 0's
  thinnest margin was 0.016 ns in release 1.2 (record `runs/budgets-1.rst`).
- The top is built from the checkout's RTL again, and `ID[7:0]` reads 0x03
  from the revision ties, which stay metal-programmable.

**Open.** The kit's extra DRC rules on the top's GDS had not finished when the
release was recorded (run decks-5). Run alone afterwards on the same GDS (run
decks-6), the top's whole deck, main, extra and density rules, found no marker,
so nothing of the deck is open in release 1.3. Three
mutants survive on argument alone: lane mutant 6 and top mutants 18 and 22,
the latter numbered 23 in the draws of releases 1.1 and 1.2
(`doc/verification.rst`, section Mutants). The carry-in-flight term of the
summed counters is redundant logic, so a fault there is seen by no test. Fill is timed as grounded metal, which overstates its load, and
sign-off's own extraction does not read fill. Crosstalk, electromigration and
dynamic IR drop were not run (`doc/integration.rst`, section Estimates and
checks not run). Sign-off's activity has no cell delays, so glitch power, which
the delay lines' read multiplexers can add, is in no power figure. The lanes'
`clk` pins arrive within 0.062 ns of each other at slow, against 0.011 ns in
release 1.2, because the trunk's east half came out later after its tap
buffers. The lane's own clock spread (0.278 ns without derates) is above the
0.2 ns share of the specification's clocking budget, and the top's branch
arrives 0.055 ns after the lanes' mean against its 0.05 ns share; the totals
hold, 0.339 ns of 0.35 ns without derates and 0.621 ns of 0.64 ns with them.

## Release 1.2

Release 1.2 is revision 0x02, made in metal alone on the base layers of
release 1.1: the seven counters of the register map saturate at 0xFFFFFFFF,
and `ID[7:0]` reads 0x02. It is made from commit 449edbd (run release-1.2,
record `runs/release-1.2.rst`). `make signoff` from a clean clone ended with
exit status 0 in 175 minutes. Both levels gave SIGNOFF PASS with `--release`,
the top's `frozen` check found release 1.1's base layers, pins, pin order and
outline unchanged, and every own check passed. Setup was +0.576 ns in the lane
and +0.961 ns in the top, hold +0.140 ns and +0.149 ns, and the block drew
279.7 mW. The change used 99 spare cells of the top, which
`doc/images/emi_scan_metal_eco.png` shows, drawn by that commit's `make images`.

Two of those spares are the plain flip-flops `dfrbpq_1` that release 1.1's
clusters held. They hold the saturation flags of `OVERRUNS` and `SKIPPED` and
stand on no scan chain, so release 1.2 is not fully scanned. Its floorplan and
scan check set every spare aside and did not see it. This is open in release
1.2 and mended in release 1.3.

## Release 1.1

Release 1.1 is made from commit 15a9d5d and stays buildable from it (run
release-1.1, record `runs/release-1.1.rst`). Both levels gave SIGNOFF PASS with
`--release`, every own check passed, and `make signoff` ended with exit status
0 in 100 minutes. Setup was +0.576 ns in the lane and +0.987 ns in the top,
hold +0.140 ns and +0.149 ns, and the block drew 279.7 mW. It added the spare
cells and the revision ties, the buffer at the `reg_clk` pin that brought the
views within 4.2 ps of the flat run, Activ and GatPoly fill at the top, the
timing with fill and the gate-level simulations with SDF. Its counters wrap
and its `ID` reads 0x454D5301. Release 1.1's own floorplan and scan check
fails at its release commit 15a9d5d, on the lane's 54 spare `dfrbpq_1`
flip-flops, which it counted as flip-flops without scan ("FAIL 54 flops are no
scan flops"); it was mended in commit b1cd3f9, which counted spares apart. That
check ran in the landing checks, not in `make signoff`, so release-1.1 did not
run it.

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

## Building an earlier release

Each release is built from its own commit, with a build folder that starts
empty: clone the repository, check out the commit (d2ae081 for release 1.3,
449edbd for 1.2, 15a9d5d for 1.1, 5186d70 for 1.0), and run `make signoff`.
Release 1.2's flow takes the base layers of its top from release 1.1's sources,
which it reads from the repository's history, so its clone must hold the whole
history; its metal change, kept in `eco/release-1.2/`, runs at 449edbd. Each commit's README gives the tools and times of its run.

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
| `eco/` | scripts and patches of earlier metal changes that later layouts no longer need, outside the build and CI; each folder names the commit at which they run (`eco/release-1.2/`: release 1.2's metal change, run at 449edbd) |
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
testbench and proofs, the FFT delay line's testbench and proofs and the merge
unit testbench with their broken copies, the lane front end's and back end's
unit testbenches with their corrupted cases and the one-line edits that they
must catch (`doc/verification.rst`, section Lane unit testbenches), and the
flow with its stage checks, the equivalence proof of the lane after global
placement, sign-off's early checks on both levels and the floorplan and scan
check.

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
