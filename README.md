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

The design is **not signed off**. Both levels are built at full size to GDS.
The lane is signed off: its whole sign-off run gave SIGNOFF PASS (run
signoff-lane-4, with the extra DRC rules left out as at a release). The top
has no whole sign-off run on its final layout yet: its DRC has not run since
the memories' halo was widened, and a partial run of the routed top passed slack, clocks, constraints,
routing, antenna, grid, macros, structure, LVS and levels, and failed only
electrical, on a missing buffer at the `rst_n` port. Open items stand in
`signoff/pending`. The project's own scripts for
flat timing across both levels, clock insertion and skew across the whole
domain, hold-buffer area, summed IR drop, the bus table, the scan-shift
simulation and the four-state reset simulation are not written yet, so the
figures marked "flow" below come from the layout flow's own reports.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, 5% OCV, 0.25 ns uncertainty | >= 0 | lane +0.209 ns (sign-off); top +0.899 ns (sign-off timing, partial run) | signoff-lane-4, route-top-2 |
| hold, slow and fast corners | >= 0 | lane +0.130 ns (sign-off); top +0.155 ns (sign-off timing, partial run) | signoff-lane-4, route-top-2 |
| sample path, port to first window register | same for all lanes, at most 5 | 5 cycles in every lane (RTL) | alignment simulation |
| transform interval / N | 1.0 | 1.000 | bench `workload` |
| merge cycles per result | 1.0 to 2.0 | 2.000 | bench `workload` |
| clock insertion from the corner port | 5.1 ns | about 2.65 ns at slow (flow: lane pins 1.14 to 1.18 ns, lane registers up to 1.47 ns behind them) | route-top-2 |
| clock skew across the domain | 0.7 ns | lane alone 0.184 ns (sign-off); whole domain about 0.32 ns (flow, no derates); own script not written | signoff-lane-4, route-top-2 |
| hold buffers | under 10% of cell area | not measured | |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.06% (sign-off); top not run | signoff-lane-4 |
| starting utilization | 52% | lane 55.7%, top 53.9% after placement | CI, e674e0e |
| plain channels between lanes | at most 40 um | 20.16 um | floorplan check |
| lane cells (estimate 19,000) | | 46,950 after synthesis, 57,662 routed | synth-3, route-lane-3 |
| top cells (estimate 13,000) | | 11,466 after synthesis, 17,023 routed | CI, route-top-2 |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | | top 27 of 30 and 19 of 20; lane 26 of 30 and 19 of 20 | 63b53e4 |

Figures name the run in `runs/runs.csv` (and its record in `runs/`) or the
commit that made them. The SRAM timing comes from the PDK's Liberty views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `lane/`, `top/`, and `common/` (SRAM, clock-gate and synchronizer wrappers, the result-link sender and receiver) |
| `model/` | bit-accurate reference model in Python |
| `tb/` | top-level testbench, alignment simulation, unit testbenches |
| `tests/cases/` | test inputs and expected results, with their generators |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | layout flow settings and hooks: floorplan, pins, power grid, scan, stations |
| `scripts/` | outline derivation, floorplan and scan check |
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
the floorplan and scan check. `make final` builds both levels to GDS, and
`signoff run signoff/emi_lane.toml` then `signoff run signoff/emi_scan.toml`
judge them. `build/` may be a link to a cache folder.
