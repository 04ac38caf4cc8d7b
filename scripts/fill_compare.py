import argparse
import os
import re
import sys

CHECKS = ("setup", "hold")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME:BARE_TABLE:FILL_TABLE")
    parser.add_argument("--logs", nargs="*", default=[], help="session logs, each ending in its exit status")
    parser.add_argument("--erosion", type=float, default=0.020, help="slack loss in ns worth a note")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--same", nargs="*", default=[], help="OURS:SIGNOFF parasitics that must match")
    return parser.parse_args()


def read_table(path, faults):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        faults.append(f"missing table {path}")
        return None
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                faults.append(f"unreadable line {number} of {path}")
                return None
            check, role, slack, end, start = fields
            key = (check, role, end)
            if key not in slacks or float(slack) < slacks[key][0]:
                slacks[key] = (float(slack), start)
    return slacks


def same_parasitics(ours, theirs):
    # the header's date is the one line allowed to differ
    with open(ours) as one, open(theirs) as other:
        for left, right in zip(one, other, strict=True):
            if left != right and not (left.startswith("*DATE") and right.startswith("*DATE")):
                return False
    return True


def summary(slacks, check):
    values = [slack for (side, _, _), (slack, _) in slacks.items() if side == check]
    failing = {end for (side, _, end), (slack, _) in slacks.items() if side == check and slack < 0}
    return min(values), len(failing)


def main():
    options = arguments()
    faults = []

    # each session must have ended cleanly
    for log in options.logs:
        if not os.path.isfile(log):
            faults.append(f"missing log {log}")
            continue
        with open(log, errors="replace") as text:
            lines = text.read().splitlines()
        faults += [f"{log}: {line[6:]}" for line in lines if line.startswith("FAULT ")]
        if not lines or lines[-1] != "EXIT 0":
            faults.append(f"{log} ended with {lines[-1] if lines else 'nothing'}")

    # the extraction without fill against sign-off's
    for pair in options.same:
        ours, theirs = pair.split(":")
        if not os.path.isfile(ours) or not os.path.isfile(theirs):
            faults.append(f"missing parasitics {ours if not os.path.isfile(ours) else theirs}")
            continue
        try:
            same = same_parasitics(ours, theirs)
        except ValueError:
            same = False
        level = os.path.basename(os.path.dirname(os.path.dirname(ours)))
        corner = os.path.splitext(os.path.basename(ours))[0]
        print(f"FIGURE {level}_{corner}_same_as_signoff {'yes' if same else 'no'}")
        if not same:
            faults.append(f"{ours} differs from sign-off's {theirs}")

    rows = []
    changes = []
    for run in options.runs:
        name, bare_path, fill_path = run.split(":")
        bare = read_table(bare_path, faults)
        fill = read_table(fill_path, faults)
        if bare is None or fill is None:
            continue
        if bare.keys() != fill.keys():
            faults.append(f"{name}: {len(bare.keys() ^ fill.keys())} endpoints are timed in one table only")
            continue
        for check in CHECKS:
            if not any(key[0] == check for key in bare):
                faults.append(f"{name}: no {check} endpoint")
                continue
            rows.append((name, check) + summary(bare, check) + summary(fill, check))
        level = name.split("_")[0] if name.startswith("flat") else "_".join(name.split("_")[:2])
        for key, (slack, start) in bare.items():
            changes.append((fill[key][0] - slack, level, name, key, slack, fill[key][0], start))

    # table
    print(f"{'run':24} {'check':6} {'wns':>8} {'with fill':>10} {'change':>8} {'failing':>8} {'with fill':>10}")
    for name, check, bare_wns, bare_failing, fill_wns, fill_failing in rows:
        print(f"{name:24} {check:6} {bare_wns:8.4f} {fill_wns:10.4f} {fill_wns - bare_wns:8.4f} "
              f"{bare_failing:8d} {fill_failing:10d}")
    print()
    for name, check, bare_wns, bare_failing, fill_wns, fill_failing in rows:
        print(f"FIGURE {name}_{check}_wns {bare_wns:.4f}")
        print(f"FIGURE {name}_{check}_wns_fill {fill_wns:.4f}")
        print(f"FIGURE {name}_{check}_failing {bare_failing}")
        print(f"FIGURE {name}_{check}_failing_fill {fill_failing}")

    # per level and check, the worst endpoints with fill and the endpoints that lost most, each endpoint once
    # (in the flat run, once for all four lanes)
    print()
    for label, order in (("WORST", lambda change: change[5]), ("PATH", lambda change: change[0])):
        listed = {}
        for loss, level, name, (check, role, end), before, after, start in sorted(changes, key=order):
            found = listed.setdefault((level, check), {})
            folded = re.sub(r"^u_lane\d/", "u_lane*/", end)
            if len(found) < options.paths and folded not in found:
                found[folded] = (f"{label} {name}_{check} {before:.4f} to {after:.4f} ({loss:+.4f}) {role} "
                                 f"from {start} to {end}")
        for key in sorted(listed):
            print("\n".join(listed[key].values()))

    # erosion of the worst slack
    print()
    for name, check, bare_wns, bare_failing, fill_wns, fill_failing in rows:
        if bare_wns - fill_wns > options.erosion:
            print(f"NOTE {name} {check} worst slack {bare_wns:.4f} ns falls to {fill_wns:.4f} ns with fill")
    worst_loss = min((change[0] for change in changes), default=0.0)
    print(f"FIGURE largest_endpoint_loss {-worst_loss:.4f}")

    negative = [f"{name} {check} {fill_wns:.4f} ns, {fill_failing} failing"
                for name, check, _, _, fill_wns, fill_failing in rows if fill_wns < 0]
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAULT fill timing could not run in full ({len(faults)} faults)")
        sys.exit(2)
    if negative:
        print(f"FAIL negative slack with fill: {'; '.join(negative)}")
        sys.exit(1)
    print(f"PASS no negative slack with fill in {len(rows)} checks of {len(options.runs)} runs")


if __name__ == "__main__":
    main()
