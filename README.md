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

![Placed top level](doc/images/emi_scan_placed.png)

The picture shows the top level after detailed placement, with the four lanes as
macros from west to east and the top column at the west edge.

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-stitched and placed at full size. Clock trees, routing, GDS and a whole
sign-off run are the next work. Open items are listed in `signoff/pending` and
`tb/pending`.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| setup, slow corner, 5% OCV, 0.25 ns uncertainty | WNS >= 0 | lane +0.319 ns, top +0.482 ns after placement | ci-1 |
| hold, slow and fast corners | >= 0 | not met before the clock tree (lane -0.70 ns) | ci-1 |
| sample path, port to first window register | same for all lanes, at most 5 | 5 cycles in every lane | alignment simulation |
| transform interval / N | 1.0 | 1.000 | bench `workload` |
| merge cycles per result | 1.0 to 2.0 | 2.000 | bench `workload` |
| clock insertion from the corner port | 5.1 ns | not built yet | |
| clock skew across the domain | 0.7 ns | not built yet | |
| hold buffers | under 10% of cell area | not built yet | |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | not run yet | |
| starting utilization | 52% | lane 55.7%, top 53.7% after placement | ci-1 |
| plain channels between lanes | at most 40 um | 20.16 um | floorplan check |
| lane cells (estimate 19,000) | | 46,950 after synthesis | synth-3 |
| top cells (estimate 13,000) | | 10,634 after synthesis | synth-3 |

Figures name the run in `runs/runs.csv` that made them.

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
alignment simulation, and the flow through global placement with its stage
checks, the equivalence proof, sign-off's early checks on both levels and the
floorplan and scan check. `make place` builds both levels through detailed
placement. `build/` may be a link to a cache folder.
