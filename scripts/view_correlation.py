#!/usr/bin/env python3

import argparse
import sys

KINDS = ("setup", "hold", "late", "early")
NAMES = {"setup": "input setup", "hold": "input hold", "late": "output late", "early": "output early"}


class Fault(Exception):
    pass


def read_table(path):
    table = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Fault(f"missing table {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 3 or words[1] not in KINDS:
                raise Fault(f"{path}:{number}: unparsed line {line.strip()!r}")
            port, kind, value = words
            try:
                table[(port, kind)] = None if value == "-" else float(value)
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed value {value!r}")
    if not table:
        raise Fault(f"{path}: no port figures")
    return table


def compare(name, flat, view, args):
    """Prints the figures and misses of one run and returns the number of misses."""
    if set(flat) != set(view):
        port = sorted(set(flat) ^ set(view))[0][0]
        raise Fault(f"{name}: the flat run and the view list different ports, such as {port}")
    ports = {port for port, _ in flat} - set(args.leave_out)
    untimed = {port for port in ports
               if all(flat.get((port, kind)) is None and view.get((port, kind)) is None for kind in KINDS)}

    worst = {}
    misses = []
    for (port, kind), reference in sorted(flat.items()):
        model = view[(port, kind)]
        if port not in ports or (reference is None and model is None):
            continue
        if reference is None or model is None:
            misses.append(f"{port} {kind}: timed in the {'view' if reference is None else 'flat run'} alone")
            continue
        difference = model - reference
        tolerance = max(args.absolute, args.relative * abs(reference))
        if abs(difference) > tolerance:
            misses.append(f"{port} {kind}: flat {reference:.4f} ns, view {model:.4f} ns, "
                          f"difference {difference:+.4f} ns against {tolerance:.4f} ns")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, reference, model, tolerance)

    for kind in KINDS:
        if kind not in worst:
            raise Fault(f"{name}: no {NAMES[kind]} figure on either side")
        difference, port, reference, model, tolerance = worst[kind]
        print(f"FIGURE {name}_{kind}_worst {difference:+.4f} at {port} "
              f"(flat {reference:.4f}, view {model:.4f}, tolerance {tolerance:.4f})")
    for port in sorted(untimed - set(args.untimed)):
        misses.append(f"{port}: untimed on both sides")
    for port in sorted(set(args.untimed) - untimed):
        misses.append(f"{port}: timed, though listed as untimed")
    print(f"NOTE {name}: {len(ports)} ports compared, {len(untimed)} of them untimed on both sides, "
          f"{len(args.leave_out)} left out")
    for line in misses:
        print(f"MISS {name} {line}")
    if misses:
        print(f"FAIL {name}: {len(misses)} figure{'s' if len(misses) > 1 else ''} outside the tolerance")
    else:
        print(f"PASS {name}: every port within {args.relative:.0%} or {args.absolute * 1000:.0f} ps")
    return len(misses)


def main():
    parser = argparse.ArgumentParser(description="Port timing of a Liberty view against the flat run.")
    parser.add_argument("runs", nargs="+", help="NAME:FLAT_TABLE:VIEW_TABLE, tables of view_ports.tcl")
    parser.add_argument("--absolute", type=float, required=True, help="tolerance in ns")
    parser.add_argument("--relative", type=float, required=True, help="tolerance as a share of the flat figure")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports that neither side times")
    parser.add_argument("--leave-out", nargs="*", default=[], help="ports not compared")
    args = parser.parse_args()

    misses = 0
    faults = 0
    for run in args.runs:
        try:
            if run.count(":") != 2:
                raise Fault(f"run {run!r} is not NAME:FLAT_TABLE:VIEW_TABLE")
            name, flat_path, view_path = run.split(":")
            misses += compare(name, read_table(flat_path), read_table(view_path), args)
        except Fault as fault:
            print(f"FAULT {fault}")
            faults += 1
    if faults:
        print("FAULT the comparison could not run in full")
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
