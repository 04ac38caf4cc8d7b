#!/usr/bin/env python3

import argparse
import fnmatch
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)^\s*endmodule", re.M | re.S)
# the first register of a two-stage synchronizer (sync_2ff, reset_sync) is named stage1 in every instance
FIRST_STAGE = re.compile(r"(?:^|\.)[A-Za-z0-9_]*_sync\.stage1(?:\[\d+\])?(?:\$|$)")
FLOP = re.compile(r"^sg13g2_s?df")
SDF_LINE = re.compile(
    r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); IOPATH (\d+) \((\d+) applied\); "
    r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); TIMINGCHECK (\d+) \((\d+) applied\);.*"
    r"parse errors (\d+);.*coverage: (\d+) of (\d+) annotatable instances fully annotated "
    r"\((\d+) partial, (\d+) not, (\d+) path rows at default\)")
CHECK_LINE = re.compile(r"^\[tchk\] timing checks \([^)]*\): (\d+) violation", re.M)
UNMATCHED = re.compile(r"\[WARNING STA-[0-9]+\].*(not found|does nothing)|unconstrained endpoints")


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in MODULE.finditer(text):
            body = match.group(2)
            instances = [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(body)
                         if cell not in ("module", "input", "output", "inout", "wire", "assign")]
            modules[match.group(1)] = instances
    return modules


def leaves(modules, top, prefix=""):
    """(cell, hierarchical name) of every leaf instance below top, names joined by dots."""
    for cell, name in modules[top]:
        full = prefix + name
        if cell in modules:
            yield from leaves(modules, cell, full + ".")
        else:
            yield cell, full


def read_info(folder):
    info = {}
    for line in (folder / "run.info").read_text().splitlines():
        key, _, value = line.partition("=")
        info[key.strip()] = value.strip()
    return info


def seconds_of(folder):
    path = folder / "seconds"
    return float(path.read_text()) if path.exists() else None


def status_of(folder):
    path = folder / "status"
    return int(path.read_text()) if path.exists() else None


def judge_sdf(name, folder, out):
    """A session that writes the delays of one level at one corner."""
    log = (folder / "log").read_text() if (folder / "log").exists() else ""
    problems = []
    status = status_of(folder)
    if status != 0:
        problems.append(f"exit {status}")
    for line in log.splitlines():
        if line.startswith("FIGURE "):
            out.append(line)
        elif line.startswith("FAULT "):
            problems.append(line[6:])
        elif UNMATCHED.search(line):
            problems.append(f"the constraints name nothing: {line.strip()}")
    if not re.search(r"^PASS \S+_sdf written", log, re.M):
        problems.append("no delays written")
    seconds = seconds_of(folder)
    if seconds is not None:
        out.append(f"FIGURE {name}_seconds {seconds:.1f}")
    if problems:
        out.append(f"FAIL {name} " + "; ".join(problems[:5]))
        return False
    out.append(f"PASS {name} delays written")
    return True


def judge_chains(name, folder, out):
    """The scan chains counted on the netlists, for the shift."""
    log = (folder / "log").read_text() if (folder / "log").exists() else ""
    out.extend(line for line in log.splitlines() if line.startswith("FIGURE "))
    problems = [line[5:] for line in log.splitlines() if line.startswith("FAIL ")]
    if status_of(folder) != 0 or not re.search(r"^PASS scan_chains", log, re.M):
        problems.append(f"the chains were not counted (exit {status_of(folder)})")
    return report(name, problems, out)


def judge_simulation(name, folder, args, out, notes, stages):
    info = read_info(folder)
    log_path = folder / "log"
    log = log_path.read_text(errors="replace") if log_path.exists() else ""
    problems = []
    status = status_of(folder)
    seconds = seconds_of(folder)
    if seconds is not None:
        out.append(f"FIGURE {name}_seconds {seconds:.1f}")
    if status == 124:
        problems.append("time-out" + (f" after {seconds:.0f} s" if seconds is not None else ""))
    elif status != 0:
        problems.append(f"exit {status}")

    # the bench's own verdict
    verdict = info["verdict"]
    if not re.search(rf"^{verdict} PASS", log, re.M) or re.search(rf"^{verdict} FAIL", log, re.M):
        first = re.search(r"^(ERROR|FATAL|FAIL|%Error|Error).*$", log, re.M)
        problems.append(f"no {verdict} PASS" + (f" ({first.group(0).strip()[:160]})" if first else ""))
    for line in log.splitlines():
        if line.startswith("FIGURE "):
            out.append("FIGURE " + name + "_" + line.split(" ", 1)[1])

    # a run without delays has nothing else to judge
    if info.get("sdf", "") == "":
        return report(name, problems, out)

    modules = read_netlists(info["netlists"].split())
    cells = list(leaves(modules, info["top"]))
    bare = [cell for cell, _ in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.bare)]
    macros = [cell for cell, _ in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.macros)]
    timed = len(cells) - len(bare)
    first_stages = {full for cell, full in cells if FLOP.match(cell) and FIRST_STAGE.search(full)}
    stages.update(first_stages)
    out.append(f"FIGURE {name}_timed_instances {timed}")
    out.append(f"FIGURE {name}_synchronizer_first_stages {len(first_stages)}")

    # annotation: every instance but fill, decap, tie and antenna cells gets its delays; an SRAM is timed at
    # its pins, and the file gives no value for one of its rows (two in a two-port SRAM)
    match = SDF_LINE.search(log)
    if match is None:
        problems.append("no annotation summary in the log")
    else:
        (found, cells_in_file, not_found, mismatched, iopaths, iopaths_applied, wires, wires_applied, unresolved,
         checks, checks_applied, parse_errors, full, annotatable, partial, bare_left,
         default_rows) = map(int, match.groups())
        out.append(f"FIGURE {name}_annotated_fully {full}")
        out.append(f"FIGURE {name}_annotated_partly {partial}")
        if found != cells_in_file or not_found or mismatched:
            problems.append(f"{cells_in_file - found} cells of the delays not matched")
        if iopaths_applied != iopaths or wires_applied != wires or unresolved or checks_applied != checks:
            problems.append(f"delays not applied: IOPATH {iopaths - iopaths_applied}, INTERCONNECT "
                            f"{wires - wires_applied + unresolved}, TIMINGCHECK {checks - checks_applied}")
        if parse_errors:
            problems.append(f"{parse_errors} parse errors in the delays")
        if annotatable != timed:
            problems.append(f"{annotatable} instances annotatable against {timed} in the netlists")
        if bare_left or full + partial != annotatable:
            problems.append(f"{annotatable - full - partial} instances without delays")
        if partial > len(macros) or default_rows > 2 * len(macros):
            problems.append(f"{partial} instances annotated in part and {default_rows} path rows at their defaults, "
                            f"more than the {len(macros)} SRAMs leave")

    # timing checks: the log's count against the rows of the report, each row at a synchronizer's first stage
    counted = CHECK_LINE.search(log)
    rows = []
    report_path = folder / "checks.tsv"
    if counted is None:
        problems.append("no count of timing checks in the log")
    elif not report_path.exists():
        problems.append("no report of timing checks")
    else:
        for line in report_path.read_text().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) < 8:
                problems.append(f"unparsed timing-check row: {line[:120]}")
                continue
            rows.append(fields)
        if len(rows) != int(counted.group(1)):
            problems.append(f"{counted.group(1)} timing checks in the log, {len(rows)} in the report")
    scope = info["scope"] + "."
    allowed = {}
    others = {}
    for fields in rows:
        instance = fields[1][len(scope):] if fields[1].startswith(scope) else fields[1]
        target = allowed if instance in first_stages else others
        entry = target.setdefault((instance, fields[3]), [0, fields[0], fields[7]])
        entry[0] += 1
    out.append(f"FIGURE {name}_timing_checks {len(rows)}")
    out.append(f"FIGURE {name}_timing_checks_first_stage {sum(entry[0] for entry in allowed.values())}")
    for (instance, check), (count, time, short) in sorted(allowed.items()):
        notes.append(f"NOTE {name} synchronizer first stage {instance}: {count} {check}, the first at {time} ps "
                     f"short by {short} ps")
    if others:
        shown = sorted(others.items(), key=lambda item: int(item[1][1]))[:5]
        total = sum(entry[0] for entry in others.values())
        problems.append(f"{total} timing checks at {len(others)} other instances and checks, the first: " + ", ".join(
            f"{instance} {check} at {time} ps short by {short} ps" for (instance, check), (_, time, short) in shown))
    return report(name, problems, out)


def report(name, problems, out):
    if problems:
        out.append(f"FAIL {name} " + "; ".join(problems))
        return False
    out.append(f"PASS {name}")
    return True


def judge(args):
    out = []
    notes = []
    stages = set()
    passed = 0
    failed = 0
    for folder in args.runs:
        folder = pathlib.Path(folder)
        name = folder.name
        if not (folder / "run.info").exists():
            out.append(f"FAIL {name} did not run")
            failed += 1
            continue
        kind = read_info(folder)["kind"]
        try:
            if kind == "sdf":
                ok = judge_sdf(name, folder, out)
            elif kind == "chains":
                ok = judge_chains(name, folder, out)
            else:
                ok = judge_simulation(name, folder, args, out, notes, stages)
        except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
            out.append(f"FAIL {name} cannot judge the run: {error!r}")
            ok = False
        passed += ok
        failed += not ok
    out.extend(f"NOTE synchronizer first stage {stage}" for stage in sorted(stages))
    out.extend(notes)
    print("\n".join(out))
    print(f"FIGURE gate_sdf_runs {passed + failed}")
    if failed:
        print(f"FAIL gate_sdf {failed} of {passed + failed} runs failed")
        return 1
    print(f"PASS gate_sdf every one of {passed} runs")
    return 0


def main():
    parser = argparse.ArgumentParser(description="judge gate-level runs with delays, one report line each")
    parser.add_argument("--bare", nargs="+", required=True, help="cells without delays, as globs")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAMs, as globs")
    parser.add_argument("runs", nargs="+", help="run folders")
    return judge(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
