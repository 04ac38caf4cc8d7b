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
along the south corridor. `doc/images/emi_lane.png` shows the routed lane.
Both pictures are made by `make images`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0` (0de2645). `make signoff` ran once
from a clean checkout of it, with a build folder that started empty (run
release-1.0, 56 minutes with 14 sign-off jobs). It built both levels to GDS and
ran sign-off with `--release` on the lane and then on the top: both gave
SIGNOFF PASS. The hand-off views were written, and every own check passed,
the bus table's comparison with the routed database among them, but one: the
block's Liberty views miss the flat port timing by 0.3 to 0.5 ps beyond the
20 ps tolerance on 24 hold figures at slow (see Open). The run therefore ended
with exit status 2. Every figure below comes from that run.

| Target (requirements) | Limit | Measured (release-1.0) |
|---|---|---|
| setup, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | lane +0.149 ns, top +0.960 ns (sign-off); flat across both levels +0.148 ns |
| hold, slow and fast corners | >= 0 | lane +0.138 ns, top +0.159 ns (sign-off); flat +0.138 ns at fast |
| each lane against its own budgets, flat | >= 0 | every lane's ports within their budgets at slow and fast |
| sample path, port to first window register | same for all lanes, at most 5 | 5 cycles in every lane, RTL and final netlist |
| transform interval / N | 1.0 | 1.000 (bench `workload`) |
| merge cycles per result | 1.0 to 2.0 | 2.000 (bench `workload`) |
| clock insertion from the corner port | 5.1 ns | 2.859 ns at slow with derates (2.723 ns without) |
| clock skew across the domain, lanes included | 0.7 ns | 0.448 ns at slow with 5% derates, 0.185 ns without; the top's registers 0.007 ns before the lanes' mean, lane `clk` pins within 0.010 ns |
| clock gating throughout | | 330 gates on 2,492 bits in the top, 961 on 7,403 in the lane; no enable late or untimed; what stays ungated follows the rule of the specification, section Clock gating |
| hold buffers | under 10% of cell area | 3.39% over the top and four lanes (lane 3.17%, top 5.93%) |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | VDD 0.090% + 0.079% = 0.169%, VSS 0.095% + 0.074% = 0.169% |
| starting utilization | 52% | 51.96% over the whole core (placed 62.75%) |
| plain channels between lanes | at most 40 um | 20.16 um, 996 of 996 hop wires straight on Metal3 |
| lane cells (estimate 19,000) | | 46,946 after synthesis, 58,108 routed |
| top cells (estimate 13,000) | | 10,093 after synthesis, 16,340 routed |
| power, workload at the typical corner | | 277.0 mW with the four lanes (65.2 mW a lane) |
| coverage (90% lines and branches) | | top 99.2% and 97.8%, lane 99.6% and 97.5% |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | | top 27 of 30 and 20 of 20; lane 27 of 30 and 20 of 20 |
| block views against flat timing | 2% or 20 ps | every port at fast, and setup and clock-to-output at slow; missed by the hold of the 24 register-domain inputs at slow, 20.3 to 20.5 ps |

Figures name the run in `runs/runs.csv`, with its record in `runs/`. The SRAM
timing comes from the PDK's Liberty views. `doc/bus_table.rst` lists every
top-level bus hop by hop from the routed database, and `doc/integration.rst` is
the chip team's reference.

**Closed in this release.** Clock gates now take their enables from registers
alone (run gating-1). The top's clock branch is balanced against the routed
lane's extracted insertion and the trunk's halves are evened out on extracted
wires (balance-1, route-top-5, route-top-6). The flat run has a record with its worst paths
(flat-1). The surviving mutants have tests or proofs, but for three listed in
`doc/verification.rst` (mutants-2), and the lanes' dwells-skipped count reaches
the host as `SKIPPED`. The kit's whole DRC deck ran on both levels, and each
level's GDS carries metal fill (decks-1, fill-1). The block has its own LEF and
Liberty.

**Open.** The block's Liberty views miss the flat port timing on the hold of
every register-domain input at slow, by the same 20.3 to 20.5 ps against a
20 ps tolerance, so the offset lies in the `reg_clk` arrival that the slow
view carries (run release-1.0; on the layout before the scan fix every figure
passed, views-2). Three mutants survive on argument alone: lane mutant 6 and top
mutants 18 and 23 (`doc/verification.rst`, section Mutants). With fill, the
kit's whole deck leaves one marker on each level, both of global density:
TopMetal2 in the lane alone (0%, which the top's straps provide over it), and
Activ in the top (34.77% against 35%, AFil.g), because the channels and the
corridor hold no cells and the fill draws no Activ (run fill-1). What was not
run, gate-level simulation with timing and crosstalk among it, is listed in
`doc/integration.rst`, section Estimates and checks not run.

**RTL freeze.** The RTL was frozen at commit 536a7e3. It changed after the
freeze only in the top, for clock gating and `SKIPPED` (commit 96bff60), as the
design review and the pending clock-gating item asked. The outline was derived
from the synthesized areas at the freeze, at 52% starting utilization and 3:1,
and is fixed with it:

| Level | Die (um) | Die area (um2) | Core (um) |
|---|---|---|---|
| `emi_scan` | 5,279.52 x 1,806.84 | 9,539,248 | 5,239.20 x 1,746.36 |
| `emi_lane` | 1,157.28 x 1,716.12 | 1,986,031 | 1,155.36 x 1,716.12 |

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
scan flush, alignment on the netlist, four-state reset simulation, and the
block's views against flat timing). It runs outside CI and takes about an hour
on 8 cores. `make decks` then runs the kit's whole DRC deck, extra and density
rules included, on each level (about 1.5 hours). `make final` builds both
levels to GDS, `make handoff` writes the hand-off views to `build/handoff/`
(listed in `doc/integration.rst`, with checksums), and `make images` draws the
pictures. Each own check is a target `check-NAME` with a `check-NAME-bad` that
shows it failing on a bad input (`doc/verification.rst`). `build/` may be a
link to a cache folder.
