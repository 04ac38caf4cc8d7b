#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")


class CannotRun(Exception):
    pass


def number(pattern, text, what):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        raise CannotRun(what)
    return float(found.group(1))


# worst drop of one rail from sign-off's log of its grid analysis
def rail_drop(folder, rail):
    log = folder / "ir" / f"{rail}.log"
    if not log.is_file():
        raise CannotRun(f"no {log}")
    text = log.read_text()
    if "IR report" not in text:
        raise CannotRun(f"{log} has no IR report")
    net = re.search(r"^Net\s*:\s*(\S+)", text, re.MULTILINE)
    if not net or net.group(1) != rail:
        raise CannotRun(f"{log} reports no net {rail}")
    supply = number(r"^Supply voltage\s*:\s*(\S+)\s*V", text, f"no supply voltage in {log}")
    drop = number(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, f"no worst-case drop in {log}")
    return supply, 1000.0 * drop


# the level's figures from sign-off's report, which must agree with the logs
def level_drops(name, folder):
    folder = Path(folder)
    report = folder / "report.json"
    if not report.is_file():
        raise CannotRun(f"no {report}: sign-off of {name} has not finished")
    data = json.loads(report.read_text())
    if data.get("name") != name:
        raise CannotRun(f"{report} is the report of {data.get('name')}, not {name}")
    section = data.get("checks", {}).get("ir")
    if not section or "ir_drop_mv" not in section.get("figures", {}) or "ir_drop_pct" not in section.get("figures", {}):
        raise CannotRun(f"{report} has no ir section with ir_drop_mv and ir_drop_pct")
    report_mv = section["figures"]["ir_drop_mv"]["value"]
    report_pct = section["figures"]["ir_drop_pct"]["value"]
    items = {item["name"]: item["text"] for item in section.get("items", [])}

    supplies = {}
    drops = {}
    for rail in RAILS:
        supplies[rail], drops[rail] = rail_drop(folder, rail)
        text = items.get(f"drop/{rail}")
        if text is None:
            raise CannotRun(f"{report} has no item drop/{rail}")
        item_mv = number(r"([0-9.eE+-]+) mV", text, f"no drop in mV in item drop/{rail} of {report}")
        if abs(item_mv - drops[rail]) > 0.001 + 0.01 * drops[rail]:
            raise CannotRun(f"{name} {rail}: {item_mv} mV in {report} against {drops[rail]:.3f} mV in its log")

    # sign-off gives the worse rail as a share of the VDD supply, since the ground log's own supply is 0 V
    if abs(report_mv - max(drops.values())) > 0.001 + 0.01 * report_mv:
        raise CannotRun(f"{name}: ir_drop_mv {report_mv} is not the worse rail of the logs")
    supply = supplies["VDD"]
    if supply <= 0.0:
        raise CannotRun(f"{name}: supply voltage {supply} V in the VDD log")
    if report_pct > 0.0:
        divisor = report_mv / report_pct * 100.0 / 1000.0
        if abs(divisor - supply) > 0.005 * supply:
            raise CannotRun(f"{name}: sign-off divides by {divisor:.3f} V, the VDD log gives {supply} V")
    # sign-off says where its power, and so its drop, is an estimate
    notes = [note for check in ("power", "ir") for note in data["checks"].get(check, {}).get("notes", [])
             if "estimate" in note]
    return supply, drops, notes


def share_of(limits_file):
    path = Path(limits_file)
    if not path.is_file():
        raise CannotRun(f"no {path}")
    limits = tomllib.loads(path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CannotRun(f"{path} gives no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the levels added per rail")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit of the summed drop per rail")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF_OUT", "LIMITS"),
                        help="level, its sign-off output folder and its limits file")
    args = parser.parse_args()

    faults = 0
    levels = []
    try:
        for name, folder, limits in args.level:
            supply, drops, notes = level_drops(name, folder)
            levels.append((name, supply, drops, share_of(limits)))
            for note in notes:
                print(f"NOTE {name}: {note}")
    except (CannotRun, json.JSONDecodeError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        return 1

    supplies = {supply for _, supply, _, _ in levels}
    if len(supplies) != 1:
        print(f"CHECK FAIL: the levels give different supplies: {sorted(supplies)} V")
        return 1
    supply_mv = 1000.0 * supplies.pop()

    # each level within its share, counted from its own supply pins
    for name, _, drops, share in levels:
        for rail in RAILS:
            pct = 100.0 * drops[rail] / supply_mv
            print(f"FIGURE ir_drop_mv_{rail}_{name} {drops[rail]:.3f}")
            print(f"FIGURE ir_drop_pct_{rail}_{name} {pct:.4f}")
            text = f"ir_drop_{rail}_{name} {drops[rail]:.3f} mV, {pct:.4f}% of {supply_mv / 1000:g} V"
            if pct <= share:
                print(f"PASS {text}, within the level's share of {share:g}%")
            else:
                print(f"FAIL {text}, over the level's share of {share:g}%")
                faults += 1

    # the drops of the levels add on each rail
    for rail in RAILS:
        total = sum(drops[rail] for _, _, drops, _ in levels)
        pct = 100.0 * total / supply_mv
        print(f"FIGURE ir_drop_mv_{rail} {total:.3f}")
        print(f"FIGURE ir_drop_pct_{rail} {pct:.4f}")
        text = f"ir_drop_{rail} {' + '.join(f'{drops[rail]:.3f}' for _, _, drops, _ in levels)} = {total:.3f} mV, {pct:.4f}%"
        if pct <= args.limit_pct:
            print(f"PASS {text}, within {args.limit_pct:g}%")
        else:
            print(f"FAIL {text}, over {args.limit_pct:g}%")
            faults += 1

    if faults:
        print(f"CHECK FAIL: {faults} faults")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
