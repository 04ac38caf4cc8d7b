#!/usr/bin/env python3
"""Timing survey tables: the setup endpoints that timing_survey.tcl listed below their target margin, by unit
and by cause, with the worst paths of each run.

Usage: timing_survey.py [--worst N] [--rst FILE] RUN=PATHS.tsv ...

RUN names the level, mode and corner (emi_lane_func_slow). Exits 2 where a table is missing, empty of its
header, or holds a line it cannot read; otherwise 0 (it is a report, with no limit of its own).
"""
import argparse
import re
import sys

# units of the specification, from the instance path of the endpoint (a lane's cells in the flat run lie
# under u_laneN/); the first pattern that matches names the unit
UNITS = [
    (r"^u_front\.u_fft\.(g_stage1\.)?u_stage(\d+)\.", lambda m: "FFT stage %s" % m.group(2)),
    (r"^u_front\.u_fft\.u_twiddle(\d+)\.", lambda m: "FFT twiddle %s" % m.group(1)),
    (r"^u_front\.u_fft\.", lambda m: "FFT control"),
    (r"^u_front\.u_window\.", lambda m: "window"),
    (r"^u_front\.u_magnitude\.", lambda m: "magnitude"),
    (r"^u_front\.u_(input|output)\.", lambda m: "frame %s" % m.group(1)),
    (r"^u_front\.", lambda m: "front control"),
    (r"^u_detector\.", lambda m: "detectors"),
    (r"^u_drain\.", lambda m: "drain"),
    (r"^u_(stream|result|config)\.", lambda m: "%s station" % m.group(1)),
    (r"^u_registers\.", lambda m: "lane registers"),
    (r"^u_data\.u_sequencer\.", lambda m: "sequencer"),
    (r"^u_data\.u_merge\.", lambda m: "merge"),
    (r"^u_data\.u_result_buffer\.", lambda m: "result buffer"),
    (r"^u_data\.", lambda m: "data path"),
    (r"^u_control\.u_(send|receive|config)\.", lambda m: "register port"),
    (r"^u_control\.u_stream\.", lambda m: "stream input"),
    (r"^u_control\.u_queue\.", lambda m: "step queue"),
    (r"^u_control\.", lambda m: "control"),
    (r"^clockgate", lambda m: "clock gates"),
]
CAUSES = ("logic depth", "wire", "clock skew")
COLUMNS = ["slack", "start", "end", "stages", "logic_ns", "wire_ns", "skew_ns", "setup_ns", "shortfall_ns", "cause"]


def fault(text):
    print("FAULT " + text)
    sys.exit(2)


def unit(name):
    lane = ""
    match = re.match(r"^(u_lane\d+)/(.*)$", name)
    if match:
        lane, name = match.group(1) + " ", match.group(2)
    for pattern, label in UNITS:
        found = re.match(pattern, name)
        if found:
            return lane + label(found)
    if "/" not in name and "." not in name:
        return lane + "ports"
    return lane + "other"


def read(path):
    rows = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fault("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split("\t") != COLUMNS:
        fault("%s has no header line" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[-1] not in CAUSES:
            fault("%s line %d cannot be read: %s" % (path, number, line))
        row = dict(zip(COLUMNS, fields))
        for key in ("slack", "logic_ns", "wire_ns", "skew_ns", "setup_ns", "shortfall_ns"):
            row[key] = float(row[key])
        row["stages"] = int(row["stages"])
        row["unit"] = unit(row["end"])
        rows.append(row)
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    lines = ["=" * width for width in widths]
    out = [" ".join(lines), " ".join(str(h).ljust(w) for h, w in zip(header, widths)), " ".join(lines)]
    for row in rows:
        out.append(" ".join(str(cell).ljust(w) for cell, w in zip(row, widths)))
    out.append(" ".join(lines))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--rst")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    text = []
    for spec in args.runs:
        if "=" not in spec:
            fault("%s is not RUN=PATHS" % spec)
        run, path = spec.split("=", 1)
        rows = read(path)
        failing = [row for row in rows if row["slack"] < 0]
        print("FIGURE %s listed %d failing %d tns %.3f worst %s" % (
            run, len(rows), len(failing), sum(row["slack"] for row in failing),
            "%.3f" % min(row["slack"] for row in rows) if rows else "none"))
        text.append(run)
        text.append("-" * len(run))
        text.append("")
        units = {}
        for row in rows:
            entry = units.setdefault(row["unit"], {"below": 0, "failing": 0, "tns": 0.0, "worst": 0.0,
                                                   "causes": dict.fromkeys(CAUSES, 0)})
            entry["below"] += 1
            entry["worst"] = min(entry["worst"], row["slack"]) if entry["below"] > 1 else row["slack"]
            entry["causes"][row["cause"]] += 1
            if row["slack"] < 0:
                entry["failing"] += 1
                entry["tns"] += row["slack"]
        body = []
        for name, entry in sorted(units.items(), key=lambda item: item[1]["worst"]):
            body.append([name, entry["below"], entry["failing"], "%.3f" % entry["tns"], "%.3f" % entry["worst"]]
                        + [entry["causes"][cause] for cause in CAUSES])
        text.append(table(["unit", "below target", "failing", "TNS (ns)", "worst (ns)"] + list(CAUSES), body))
        text.append("")
        body = []
        for cause in CAUSES:
            chosen = [row for row in rows if row["cause"] == cause]
            body.append([cause, len(chosen), len([r for r in chosen if r["slack"] < 0]),
                         "%.3f" % sum(r["slack"] for r in chosen if r["slack"] < 0)])
        text.append(table(["cause", "below target", "failing", "TNS (ns)"], body))
        text.append("")
        body = []
        for rank, row in enumerate(sorted(rows, key=lambda r: r["slack"])[:args.worst], 1):
            body.append([rank, "%.3f" % row["slack"], row["unit"], row["start"], row["end"], row["stages"],
                         "%.2f" % row["logic_ns"], "%.2f" % row["wire_ns"], "%.2f" % row["skew_ns"], row["cause"]])
        text.append(table(["#", "slack", "unit", "from", "to", "stages", "logic", "wire", "skew", "cause"], body))
        text.append("")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
