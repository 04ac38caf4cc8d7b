#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

TOLERANCE = 0.001
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# cell kinds

def is_flop(cell):
    return re.match(r"sg13g2_(s?df|dl[lh])", cell) is not None


def is_clock_gate(cell):
    return re.match(r"sg13g2_(s?lgcp|lgcp)", cell) is not None


def is_sram(cell):
    return cell.startswith("RM_IHPSG13_")


def is_physical(cell):
    return re.match(r"sg13g2_(fill|decap|antenna|tie)", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def is_standard(cell):
    return cell.startswith("sg13g2_")


def is_clock_pin(design, cell, pin):
    # the SRAM models mark no clock pin, so their *_CLK pins are taken by name
    return (cell, pin) in design.clock_pins or pin == "CLK" or (is_sram(cell) and pin.endswith("_CLK"))


# sign-off files

def read_libraries(folder):
    script = open(need(os.path.join(folder, "power", "power.tcl"))).read()
    found = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", script)
    if not found:
        raise Failure("power/power.tcl names no libraries")
    directions, clocks = {}, set()
    for path in re.findall(r"\"([^\"]+)\"", found.group(1)):
        if not os.path.isfile(path):
            path = os.path.join(folder, "power", os.path.basename(path))
        cell, depth, stack = None, 0, []
        for line in open(need(path)):
            group = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = name
                else:
                    stack.append((depth, re.sub(r"\[\d+\]$", "", name)))
            elif stack:
                attribute = re.match(r"\s*(direction|clock)\s*:\s*(\w+)\s*;", line)
                if attribute and attribute.group(1) == "direction":
                    directions[cell, stack[-1][1]] = attribute.group(2)
                elif attribute and attribute.group(2) == "true":
                    clocks.add((cell, stack[-1][1]))
            depth += line.count("{") - line.count("}")
            while stack and depth <= stack[-1][0]:
                stack.pop()
    return directions, clocks


def read_figures(folder):
    with open(need(os.path.join(folder, "report.json"))) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"report.json of {folder} has no figure {key}")
    return report


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = collections.OrderedDict()
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: not a number in {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], *[value * 1e3 for value in values])
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    closing = ("foreach ", "set name ", "if {[info exists ::so::activity", "}")
    with open(path) as script:
        for number, line in enumerate(script, 1):
            line = line.strip()
            if not line:
                continue
            found = pattern.match(line)
            if found:
                try:
                    rates[re.sub(r"\\(.)", r"\1", found.group(1))] = float(found.group(2))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot read {line!r}")
            elif not line.startswith(closing):
                raise Failure(f"{path}:{number}: cannot read {line!r}")
    if not rates:
        raise Failure(f"{path}: no activity")
    return rates


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+|[().,;{}:=]|\S")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = collections.defaultdict(list)
        self.ports = {}
        self.widths = {}


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(folder):
    path = need(os.path.join(folder, "layout", "final.v"))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text)]
    netlist, position = Netlist(), 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected {expected!r} but read {token!r} near {' '.join(tokens[position - 5:position + 5])}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def signal():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += signal()
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            return [None]
        base = name(token)
        if position < len(tokens) and tokens[position].startswith("["):
            select = take().strip("[] ").split(":")
            if len(select) == 1:
                return [f"{base}[{int(select[0])}]"]
            return expand(base, (int(select[0]), int(select[1])))
        return expand(base, netlist.widths.get(base))

    take("module")
    netlist.module = name(take())
    while take() != ";":
        pass
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position].startswith("["):
                high, low = take().strip("[] ").split(":")
                width = (int(high), int(low))
            while True:
                declared = name(take())
                netlist.widths[declared] = width
                if token != "wire":
                    for bit in expand(declared, width):
                        netlist.ports[bit] = token
                if take() == ";":
                    break
            continue
        if not re.match(r"\\?[A-Za-z_]", token):
            raise Failure(f"{path}: cannot read statement at {token!r}")
        cell, instance = token, name(take())
        if instance in netlist.cells:
            raise Failure(f"{path}: instance {instance} twice")
        netlist.cells[instance] = cell
        take("(")
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            bits = signal() if tokens[position] != ")" else []
            take(")")
            netlist.pins[instance].append((pin, bits))
            if tokens[position] == ",":
                take()
        take(")")
        take(";")
    return netlist


# connectivity

class Design:
    def __init__(self, folder):
        self.folder = folder
        self.report = read_figures(folder)
        self.rows = read_instances(folder)
        self.netlist = read_netlist(folder)
        self.directions, self.clock_pins = read_libraries(folder)
        self.activity = read_activity(folder)
        self.check_instances()
        self.connect()

    def check_instances(self):
        cells = self.netlist.cells
        for instance, row in self.rows.items():
            if instance not in cells and not row[0].startswith("sg13g2_fill"):
                raise Failure(f"{instance} of instances.tsv is not in the netlist")
        for instance, cell in cells.items():
            if instance not in self.rows:
                raise Failure(f"{instance} of the netlist has no power in instances.tsv")
            if self.rows[instance][0] != cell:
                raise Failure(f"{instance} is {cell} in the netlist but {self.rows[instance][0]} in instances.tsv")

    def direction(self, cell, pin):
        found = self.directions.get((cell, pin))
        if found is None and is_standard(cell):
            found = "output" if pin in OUTPUT_PINS else "input"
        if found is None:
            raise Failure(f"no direction for pin {pin} of {cell}")
        return found

    def connect(self):
        self.driver, self.loads = {}, collections.defaultdict(list)
        self.inputs, self.outputs = collections.defaultdict(list), collections.defaultdict(list)
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for instance, pins in self.netlist.pins.items():
            cell = self.netlist.cells[instance]
            for pin, bits in pins:
                output = self.direction(cell, pin) == "output"
                for net in bits:
                    if net is None:
                        continue
                    if output:
                        self.driver[net] = (instance, pin)
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin))
                        self.inputs[instance].append((pin, net))


# classes

def hardened(design, cell):
    return not is_standard(cell) and not is_sram(cell)


def clock_network(design):
    cells = design.netlist.cells
    sinks = collections.defaultdict(list)
    clock_buffers, seen = set(), set()
    pending = []
    for instance, pins in design.inputs.items():
        cell = cells[instance]
        for pin, net in pins:
            if is_clock_pin(design, cell, pin):
                pending.append(net)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        instance, pin = design.driver.get(net, (None, None))
        if instance is None:
            continue
        cell = cells[instance]
        if is_buffer(cell) and not instance.startswith("spare_"):
            clock_buffers.add(instance)
            pending += [net for pin, net in design.inputs[instance]]
    return clock_buffers, seen


def classify(design, clock_buffers):
    kinds = {}
    for instance, (cell, *_) in design.rows.items():
        if hardened(design, cell):
            kind = "hardened lanes"
        elif is_sram(cell):
            kind = "SRAMs"
        elif instance.startswith("spare_"):
            kind = "spare cells"
        elif is_physical(cell):
            kind = "tie, antenna and fill"
        elif is_clock_gate(cell):
            kind = "clock gates"
        elif is_flop(cell) and "sdfrbpq" in cell:
            kind = "flip-flops, sdfrbpq"
        elif is_flop(cell) and "dfrbpq" in cell:
            kind = "flip-flops, dfrbpq"
        elif is_flop(cell):
            kind = "flip-flops, other"
        elif instance in clock_buffers:
            kind = "clock-tree buffers"
        elif instance.startswith("hold") or "dlygate" in cell:
            kind = "hold cells"
        else:
            kind = "combinational logic"
        kinds[instance] = kind
    return kinds


# units

def unit_of(name, depth):
    scopes = []
    for part in name.split(".")[:-1]:
        if not part.startswith(("u_", "g_")):
            break
        if part.startswith("u_"):
            scopes.append(part)
    if not scopes:
        return None
    level = depth
    if depth == 2 and scopes[:2] == ["u_front", "u_fft"]:
        level = 3
    return ".".join(scopes[:level])


def clock_subtrees(design, kinds):
    cells = design.netlist.cells
    found = {}

    def sinks(instance):
        if instance in found:
            return found[instance]
        found[instance] = frozenset()
        reached = set()
        for net in design.outputs[instance]:
            for load, pin in design.loads[net]:
                if load is None:
                    continue
                if kinds[load] in ("clock-tree buffers", "clock gates") and pin in ("A", "CLK"):
                    reached |= sinks(load)
                elif is_clock_pin(design, cells[load], pin):
                    reached.add(load)
        found[instance] = frozenset(reached)
        return found[instance]

    sys.setrecursionlimit(100000)
    return {instance: sinks(instance) for instance, kind in kinds.items()
            if kind in ("clock-tree buffers", "clock gates")}


def attribute(design, kinds, depth):
    cells = design.netlist.cells
    shares = {}

    for instance, kind in kinds.items():
        if kind == "hardened lanes":
            shares[instance] = {instance: 1.0}
        elif kind in ("SRAMs",) or kind.startswith("flip-flops"):
            unit = unit_of(instance, depth)
            if unit:
                shares[instance] = {unit: 1.0}
        elif kind == "spare cells":
            shares[instance] = {"spare cells": 1.0}
        elif kind == "tie, antenna and fill":
            shares[instance] = {"tie, antenna and fill": 1.0}

    # clock gates and clock buffers by the registers of their subtree
    subtree = clock_subtrees(design, kinds)
    for instance, sinks in subtree.items():
        total = collections.Counter()
        for sink in sinks:
            total.update(shares.get(sink, {}))
        count = sum(total.values())
        if count:
            shares[instance] = {unit: number / count for unit, number in total.items()}

    # logic by the units that its outputs reach
    reached = {}
    endpoint = {instance for instance in shares}

    def forward(start):
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if instance in reached and not done:
                continue
            loads = [load for net in design.outputs[instance] for load, pin in design.loads[net] if load is not None]
            if not done:
                reached[instance] = None
                stack.append((instance, True))
                stack += [(load, False) for load in loads if load not in endpoint and load not in reached]
                continue
            units = set()
            for load in loads:
                if load in endpoint:
                    units |= set(shares[load])
                elif reached.get(load):
                    units |= reached[load]
            reached[instance] = frozenset(units)

    for instance in kinds:
        if instance not in endpoint:
            forward(instance)

    # what reaches only ports is given to the registers behind it
    behind = {}

    def backward(start):
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if instance in behind and not done:
                continue
            drivers = [design.driver.get(net, (None, None))[0] for pin, net in design.inputs[instance]]
            drivers = [driver for driver in drivers if driver is not None]
            if not done:
                behind[instance] = None
                stack.append((instance, True))
                stack += [(driver, False) for driver in drivers if driver not in endpoint and driver not in behind]
                continue
            units = set()
            for driver in drivers:
                if driver in endpoint:
                    units |= set(shares[driver])
                elif behind.get(driver):
                    units |= behind[driver]
            behind[instance] = frozenset(units)

    backwards = 0
    for instance in kinds:
        if instance in endpoint:
            continue
        units = reached.get(instance)
        if not units:
            backward(instance)
            units = behind.get(instance)
            if units:
                backwards += 1
        if units:
            shares[instance] = {unit: 1.0 / len(units) for unit in units}
    return shares, backwards


# clocked share

def gate_of(design, kinds, instance):
    net = dict(design.inputs[instance]).get("CLK")
    while net is not None:
        driver, pin = design.driver.get(net, (None, net))
        if driver is None:
            return None, pin
        if kinds[driver] == "clock gates":
            return driver, None
        if kinds[driver] != "clock-tree buffers":
            return driver, None
        net = dict(design.inputs[driver]).get("A")
    return None, None


def root_of(design, kinds, instance):
    net = dict(design.inputs[instance]).get("CLK")
    while net is not None:
        driver, pin = design.driver.get(net, (None, net))
        if driver is None:
            return pin
        net = dict(design.inputs[driver]).get("A" if kinds[driver] == "clock-tree buffers" else "CLK")
    return "?"


def clock_groups(design, kinds):
    subtree = clock_subtrees(design, kinds)
    clock_power = collections.Counter()
    for instance, sinks in subtree.items():
        for sink in sinks:
            clock_power[sink] += design.rows[instance][4] / len(sinks)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, set()])
    for instance, kind in kinds.items():
        if not kind.startswith("flip-flops"):
            continue
        scopes = [part for part in instance.split(".")[:-1] if part.startswith("u_")]
        rate = design.activity.get(f"{instance}.CLK")
        if rate is None:
            raise Failure(f"no activity for {instance}.CLK")
        root = root_of(design, kinds, instance)
        if not design.activity.get(root):
            raise Failure(f"no activity for the clock port {root} of {instance}")
        share = rate / design.activity[root]
        gate, _ = gate_of(design, kinds, instance)
        gated = gate is not None and kinds[gate] == "clock gates"
        group = groups[".".join(scopes) or "(top)", root, gated, round(share, 3)]
        group[0] += 1
        group[1] += share
        group[2] += design.rows[instance][4]
        group[3] += clock_power[instance]
        if gated:
            group[4].add(gate)
    return [(prefix, root, len(gates), count, share / count, flops, clock)
            for (prefix, root, gated, _), (count, share, flops, clock, gates) in groups.items()]


# tables

def table(lines, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off folder of one level, holding power/, activity/ and layout/")
    parser.add_argument("--depth", type=int, help="levels of hierarchy per unit (2 in a block, 1 above hardened blocks)")
    parser.add_argument("--smallest", type=int, default=50, help="smallest register group listed")
    arguments = parser.parse_args()
    folder = os.path.normpath(arguments.folder)
    try:
        lines = report(folder, arguments)
    except Failure as failure:
        sys.exit(f"power_breakdown: {failure}")
    print("\n".join(lines))


def report(folder, arguments):
    design = Design(folder)
    clock_buffers, _ = clock_network(design)
    kinds = classify(design, clock_buffers)
    rows = design.rows

    # hardened blocks count with their own run
    blocks = {}
    for instance, (cell, *_) in rows.items():
        if hardened(design, cell):
            if cell not in blocks:
                blocks[cell] = read_figures(os.path.join(os.path.dirname(folder), cell))["figures"]
            figures = blocks[cell]
            if any(rows[instance][1:]):
                raise Failure(f"{instance} carries power in instances.tsv as well as in its own run")
            rows[instance] = (cell, figures["internal_power_mw"], figures["switching_power_mw"],
                              figures["leakage_power_mw"], figures["power_mw"])

    figures = design.report["figures"]
    total = sum(row[4] for row in rows.values())
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise Failure(f"instances add up to {total:.3f} mW but sign-off gives {figures['power_mw']:.3f} mW")
    # sign-off splits only the level's own cells into their parts
    for index, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        part = sum(row[index] for row in rows.values() if not hardened(design, row[0]))
        if abs(part - figures[key]) > TOLERANCE * figures["power_mw"]:
            raise Failure(f"{key} adds up to {part:.4f} mW but sign-off gives {figures[key]:.4f} mW")

    depth = arguments.depth or (1 if blocks else 2)
    lines = [f"Power of {design.netlist.module}", "=" * len(f"Power of {design.netlist.module}"), ""]
    lines.append(f"From the sign-off folder {folder}: {total:.2f} mW against sign-off's {figures['power_mw']:.2f} mW.")
    for cell, block in blocks.items():
        count = sum(1 for row in rows.values() if row[0] == cell)
        lines.append(f"Each of the {count} {cell} instances counts with the {block['power_mw']:.2f} mW of its own run.")
    lines.append("")

    # by class
    order = ["flip-flops, sdfrbpq", "flip-flops, dfrbpq", "flip-flops, other", "clock-tree buffers", "clock gates",
             "combinational logic", "hold cells", "SRAMs", "spare cells", "tie, antenna and fill", "hardened lanes"]
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, row in rows.items():
        entry = sums[kinds[instance]]
        entry[0] += 1
        for index in range(1, 5):
            entry[index] += row[index]
    lines += ["By class", "--------", ""]
    body = []
    for kind in order:
        if kind in sums:
            count, internal, switching, leakage, power = sums[kind]
            body.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(power), f"{100 * power / total:.1f}"])
    totals = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    body.append(["total", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(totals[4]), "100.0"])
    table(lines, ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], body)
    named = sum(1 for instance in clock_buffers if instance.startswith("clkbuf_"))
    lines.append(f"Clock-tree buffers are the buffers and inverters that drive clock pins, directly or through other "
                 f"buffers: {named} named clkbuf_* and {len(clock_buffers) - named} under other names. "
                 f"Hold cells are the instances named hold* and every delay cell.")
    lines.append("")

    # by unit
    shares, backwards = attribute(design, kinds, depth)
    units = collections.defaultdict(lambda: collections.Counter())
    unattributed = [0, 0.0]
    for instance, row in rows.items():
        share = shares.get(instance)
        if not share:
            unattributed[0] += 1
            unattributed[1] += row[4]
            units["not attributed"]["other"] += row[4]
            continue
        group = {"flip-flops": "flops", "clock-tree buffers": "clock", "clock gates": "clock",
                 "SRAMs": "SRAMs", "hardened lanes": "hardened"}
        column = next((value for key, value in group.items() if kinds[instance].startswith(key)), "other")
        for unit, part in share.items():
            units[unit][column] += row[4] * part
    lines += ["By unit", "-------", ""]
    body = []
    special = ("spare cells", "tie, antenna and fill", "not attributed")
    ranked = sorted((unit for unit in units if unit not in special), key=lambda unit: -sum(units[unit].values()))
    columns = ["flops", "clock", "SRAMs", "hardened", "other"] if blocks else ["flops", "clock", "SRAMs", "other"]
    for unit in ranked + [unit for unit in special if unit in units]:
        entry = units[unit]
        power = sum(entry.values())
        body.append([unit] + [mw(entry[column]) for column in columns] + [mw(power), f"{100 * power / total:.1f}"])
    headers = {"flops": "flip-flops mW", "clock": "clock tree and gates mW", "SRAMs": "SRAMs mW",
               "hardened": "hardened mW", "other": "logic and other mW"}
    table(lines, ["unit"] + [headers[column] for column in columns] + ["total mW", "%"], body)
    lines.append(f"Units are taken {depth} level{'s' if depth > 1 else ''} down"
                 f"{', three in u_front.u_fft' if depth == 2 else ''}. Logic goes to the units of the registers, SRAMs, "
                 f"clock gates and blocks that its outputs reach through other logic, in equal parts when it reaches "
                 f"several. Logic that reaches only output ports goes to the registers behind it ({backwards} cells). "
                 f"A clock buffer or gate goes to the units of the registers that its subtree clocks, by their "
                 f"number. Not attributed: {unattributed[0]} cells, {unattributed[1]:.3f} mW.")
    lines.append("")

    # clocked share
    groups = [group for group in clock_groups(design, kinds) if group[3] >= arguments.smallest]
    groups.sort(key=lambda group: -(group[5] + group[6]))
    lines += ["Clocked share", "-------------", ""]
    body = [[prefix, root, gates or "none", count, f"{share:.3f}", mw(flops), mw(clock), mw(flops + clock)]
            for prefix, root, gates, count, share, flops, clock in groups]
    table(lines, ["register group", "clock", "clock gates", "flip-flops", "clocked share", "flip-flops mW",
                  "clock tree and gates mW", "total mW"], body)
    lines.append(f"A group holds the flip-flops of one hierarchy whose clock pins toggle at the same rate, which "
                 f"gathers the gates of one enable and its copies. The share is the mean clock pin rate against "
                 f"that of the clock port. The clock tree and its gates are shared out by the registers that each "
                 f"buffer or gate clocks. Groups of fewer than {arguments.smallest} flip-flops are left out.")
    return lines


if __name__ == "__main__":
    main()
