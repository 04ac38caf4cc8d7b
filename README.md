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

## Status

Both levels are signed off on the layout of commit 536a7e3: the lane's whole
sign-off run gave SIGNOFF PASS (run signoff-lane-5) and the top's, on that
lane run, SIGNOFF PASS (run signoff-top-4). The extra DRC rules are left out
at both levels, as sign-off does at a release of over 10,000 cells, and
density was not checked. The project's own checks on the same layouts (run
flat-1, with the IR sum of signoff-top-4) all pass. The lane's run was made at
commit 6ec7311, whose lane layout is the same. `make signoff` then ran as one
piece from a clean checkout of commit 0de376c (run release-1, 57 minutes on 8
cores): both levels again gave SIGNOFF PASS, with the same figures, and every
own check passed. One item stays open in
`signoff/pending`: 911 enable bits of the top and 66 of the lane are not
behind a clock gate.

**RTL freeze.** The RTL is frozen at commit 536a7e3 (`rtl/` and the design
files are unchanged since commit 35316c0). The outline was derived from the
synthesized areas of that RTL at 52% starting utilization and 3:1, and is
fixed with it:

| Level | Die (um) | Die area (um2) | Core (um) |
|---|---|---|---|
| `emi_scan` | 5,279.52 x 1,806.84 | 9,539,248 | 5,239.20 x 1,746.36 |
| `emi_lane` | 1,157.28 x 1,716.12 | 1,986,031 | 1,155.36 x 1,716.12 |

Later RTL changes need a reason from a report, a review row or a failing test.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | lane +0.149 ns, top +1.035 ns (sign-off); flat across both levels +0.148 ns | signoff-lane-5, signoff-top-4, flat-1 |
| hold, slow and fast corners | >= 0 | lane +0.138 ns, top +0.157 ns (sign-off); flat +0.049 ns at fast | signoff-lane-5, signoff-top-4, flat-1 |
| each lane against its own budgets, flat | >= 0 | every lane's ports within their budgets at slow and fast | flat-1 |
| sample path, port to first window register | same for all lanes, at most 5 | 5 cycles in every lane, RTL and final netlist | alignment simulation, flat-1 |
| transform interval / N | 1.0 | 1.000 | bench `workload` |
| merge cycles per result | 1.0 to 2.0 | 2.000 | bench `workload` |
| clock insertion from the corner port | 5.1 ns | 2.909 ns at slow with derates (2.770 ns without) | flat-1 |
| clock skew across the domain, lanes included | 0.7 ns | 0.600 ns at slow with 5% derates, 0.340 ns without; lane `clk` pins within 0.029 ns | flat-1 |
| hold buffers | under 10% of cell area | 3.29% over the top and four lanes (lane 3.17%, top 4.68%) | flat-1 |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | VDD 0.090% + 0.079% = 0.169%, VSS 0.095% + 0.074% = 0.169% | signoff-lane-5, signoff-top-4 |
| starting utilization | 52% | 52.03% over the whole core (placed 62.78%) | flat-1 |
| plain channels between lanes | at most 40 um | 20.16 um, 996 of 996 hop wires straight on Metal3 | floorplan check, bus table |
| lane cells (estimate 19,000) | | 46,946 after synthesis, 58,108 routed | signoff-lane-5 |
| top cells (estimate 13,000) | | 11,459 after synthesis, 17,360 routed | signoff-top-4 |
| power, workload at slow | | 281.9 mW with the four lanes (65.2 mW a lane) | signoff-top-4, signoff-lane-5 |
| coverage (90% lines and branches) | | top 99.3% and 97.8%, lane 99.6% and 97.5% | signoff-top-4, signoff-lane-5 |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | | top 27 of 30 and 19 of 20; lane 26 of 30 and 19 of 20 | signoff-top-4, signoff-lane-5 |

Figures name the run in `runs/runs.csv` (and its record in `runs/`). The SRAM
timing comes from the PDK's Liberty views. `doc/bus_table.rst` lists every
top-level bus hop by hop from the routed database.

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
`$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy, and the IHP SG13G2 PDK
(`ihp-sg13g2`) in `$PDK_ROOT`. Synthesis, the router, the simulator and the
equivalence check are the team's tools, named in `tools/README.rst`.

## Use

The landing checks run with:

    make test

They run sign-off's source checks (lock, design, bench, coverage, mutants), the
alignment simulation, and the flow with its stage checks, the equivalence proof
of the lane after global placement, sign-off's early checks on both levels and
the floorplan and scan check.

    make signoff

builds both levels to GDS from a clean checkout, ECO stage included, writes the
hand-off views, runs sign-off on the lane and then on the top, and then the
project's own checks (flat timing, clock domain, hold buffers, utilization,
summed IR drop, bus table, scan flush, alignment on the netlist, four-state
reset simulation). It runs outside CI and takes about an hour on 8 cores.
`make final` builds both levels to GDS, `make handoff` writes the hand-off
views to `build/handoff/` (GDS, netlists, SPEF of the flow's extraction, the
constraints of each mode written out plain, the lane's LEF and its Liberty at
each corner, with checksums), and `make images` draws the pictures. Each own
check is a target `check-NAME` with a `check-NAME-bad` that shows it failing
on a bad input (`doc/verification.rst`). `build/` may be a link to a cache
folder.
