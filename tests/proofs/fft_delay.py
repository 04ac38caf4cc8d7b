#!/usr/bin/env python3
"""The FFT's flip-flop delay line against a plain shift register of the same depth, proved with sby."""

import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "proofs"

READ_FLAGS = "-j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("depth", type=int, choices=(1, 2, 4, 8, 16, 32))
    parser.add_argument("out")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "lane" / "lane_fft_delay_flops.sv"),
                        help="source of lane_fft_delay_flops")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    sources = [pathlib.Path(args.rtl).resolve(), HERE / "fft_delay.sv"]
    for path in sources:
        if not path.is_file():
            sys.exit(f"depth {args.depth}: {path} is missing")
    if len({path.name for path in sources}) != len(sources):
        sys.exit(f"depth {args.depth}: two sources named alike")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # With the helpers, one step of induction closes the proof. The memories are mapped to flip-flops and the
    # induction runs on z3, because with yices, or with the memories left as arrays, depth 16 took minutes and
    # depth 32 did not finish in five. A bad input is run as a bounded check of the port alone, deep enough for
    # a word to pass the whole line from any start state and then some, so that the failure found is the
    # output's own. There yices is the faster solver.
    parameters = f"-G DEPTH={args.depth}"
    if args.expect == "pass":
        mode, depth, engine = "prove", 2, "smtbmc z3"
    else:
        mode, depth, engine = "bmc", args.depth + 6, "smtbmc yices"
        parameters += " -G HELPERS=0"

    (out / "delay.sby").write_text(
        f"[options]\nmode {mode}\ndepth {depth}\ntimeout {args.timeout}\n\n"
        f"[engines]\n{engine}\n\n"
        f"[script]\nread_slang --top fft_delay_proof {parameters} {READ_FLAGS} "
        + " ".join(path.name for path in sources) + "\n"
        "prep -top fft_delay_proof\nmemory_map\nopt_clean\n\n"
        "[files]\n" + "\n".join(str(path) for path in sources) + "\n")

    start = time.monotonic()
    with open(out / "sby.log", "w") as log:
        status = subprocess.run(["sby", "-f", "delay.sby"], cwd=out, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    lines = (out / "sby.log").read_text().splitlines()
    result = next((line.split("DONE (")[1].split(",")[0] for line in lines if "DONE (" in line), "ERROR")

    # the first assertion that failed, as its line in the harness
    failed = [line.split(" at ")[-1] for line in lines if "failed assertion" in line]
    where = ""
    if failed:
        number = int(failed[0].split(":")[1].split(".")[0])
        where = ", failed: " + (HERE / "fft_delay.sv").read_text().splitlines()[number - 1].strip()
    print(f"depth {args.depth}: {result} in {seconds:.1f} s (sby exit {status}{where}), expected {args.expect.upper()}")
    if result != args.expect.upper():
        sys.exit(1)


if __name__ == "__main__":
    main()
