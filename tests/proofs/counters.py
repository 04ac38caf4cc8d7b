#!/usr/bin/env python3
"""Saturation of the register map's counters, each proved against a capped shadow count with sby."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "proofs"

READ_FLAGS = "-j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing"

# counter: (harness, its COUNTER parameter)
COUNTERS = {
    "dwells": ("queue_counter_proof", 0),
    "blocked": ("queue_counter_proof", 1),
    "step_lost": ("queue_counter_proof", 2),
    "traces": ("sequencer_counter_proof", 0),
    "dropped": ("sequencer_counter_proof", 1),
    "overruns": ("sequencer_counter_proof", 2),
    "skipped": ("sequencer_counter_proof", 3),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(COUNTERS))
    parser.add_argument("out")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "top"),
                        help="folder with top_step_queue.sv and top_sequencer.sv")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--depth", type=int)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    harness, counter = COUNTERS[args.name]
    parameters = f"-G COUNTER={counter}"

    # on a bad input only the ports are asserted, so that the failure found is the count's own, a few
    # cycles deeper than a proof needs
    depth = args.depth or (4 if args.expect == "pass" else 8)
    if args.expect == "fail":
        parameters += " -G HELPERS=0"
    rtl = pathlib.Path(args.rtl).resolve()
    sources = [rtl / "top_step_queue.sv", rtl / "top_sequencer.sv", HERE / "counters.sv"]
    for path in sources:
        if not path.is_file():
            sys.exit(f"{args.name}: {path} is missing")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # sums that hold the top with a flag of their own (overruns_saturated and skipped_saturated) need that flag
    # in the start state. The first form of revision 0x02 had none
    if harness == "sequencer_counter_proof" and re.search(r"^\s*logic\s+overruns_saturated\s*;",
                                                           sources[1].read_text(), re.M):
        parameters += " -G STOP_FLAG=1"

    # the reader inlines the module, so the sequencer's own check that no accept arrives into a full table
    # is found by name. It becomes a rule of the inputs, because the proof starts from any state of the table
    (out / "counter.sby").write_text(
        f"[options]\nmode prove\ndepth {depth}\ntimeout {args.timeout}\n\n"
        f"[engines]\nsmtbmc yices\n\n"
        f"[script]\nread_slang --top {harness} {parameters} {READ_FLAGS} "
        + " ".join(path.name for path in sources) + "\n"
        f"hierarchy -top {harness}\nproc\nchformal -assert2assume c:dut.*\nprep -top {harness}\n\n"
        "[files]\n" + "\n".join(str(path) for path in sources) + "\n")

    start = time.monotonic()
    with open(out / "sby.log", "w") as log:
        status = subprocess.run(["sby", "-f", "counter.sby"], cwd=out, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    lines = (out / "sby.log").read_text().splitlines()
    result = next((line.split("DONE (")[1].split(",")[0] for line in lines if "DONE (" in line), "ERROR")

    # the first assertion that failed, as its line in the harness
    failed = [line.split(" at ")[-1] for line in lines if "failed assertion" in line]
    where = ""
    if failed:
        number = int(failed[0].split(":")[1].split(".")[0])
        where = ", failed: " + (HERE / "counters.sv").read_text().splitlines()[number - 1].strip()
    print(f"{args.name}: {result} in {seconds:.1f} s (sby exit {status}{where}), expected {args.expect.upper()}")
    if result != args.expect.upper():
        sys.exit(1)


if __name__ == "__main__":
    main()
