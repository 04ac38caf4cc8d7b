#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PLAIN_FLOP = re.compile(r"sg13g2_(dfrbp|dfrbpq|dllr|dlhq|dlhr)_")
PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


class Instance:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(stream, position):
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            part, position = parse_expression(stream, position)
            bits.extend(part)
            if stream[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [("constant", token)] * width, position + 1
    name = net_name(token)
    if stream[position + 1] == "[":
        index = stream[position + 2]
        if stream[position + 3] != "]":
            raise Failure(f"part select of {name} is not supported")
        return [("net", f"{name}[{index}]")], position + 4
    return [("vector", name)], position + 1


def parse_netlist(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            raise Failure(f"{path}: expected module, found {stream[position]}")
        module = Module(net_name(stream[position + 1]))
        position += 2
        if stream[position] == "(":
            position += 1
            while stream[position] != ")":
                if stream[position] != ",":
                    module.ports.append(net_name(stream[position]))
                position += 1
            position += 1
        position += 1
        while stream[position] != "endmodule":
            keyword = stream[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if stream[position] == "[":
                    bounds = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        name = net_name(stream[position])
                        if keyword != "wire":
                            module.directions[name] = keyword
                        if bounds is not None:
                            module.ranges[name] = bounds
                    position += 1
                position += 1
            elif keyword == "assign":
                raise Failure(f"{path}: assignments are not supported")
            else:
                instance = Instance(net_name(keyword), net_name(stream[position + 1]))
                position += 2
                if stream[position] != "(":
                    raise Failure(f"{path}: cannot parse the instance {instance.name}")
                position += 1
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    if stream[position] != ".":
                        raise Failure(f"{path}: {instance.name} has a connection by position")
                    pin = net_name(stream[position + 1])
                    position += 3
                    bits = []
                    if stream[position] != ")":
                        bits, position = parse_expression(stream, position)
                    instance.pins[pin] = bits
                    position += 1
                position += 2
                module.instances.append(instance)
        modules[module.name] = module
        position += 1
    return modules


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            outputs[match.group(1)] = {name for kind, name in PORT.findall(match.group(2)) if kind == "output"}
    return outputs


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.traced = {}

    def bits_of(self, module, name):
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expand(self, module, bits):
        expanded = []
        for kind, name in bits:
            if kind == "vector":
                expanded.extend(("net", bit) for bit in self.bits_of(module, name))
            else:
                expanded.append((kind, name))
        return expanded

    def pin_bits(self, instance, pin, bits, module):
        bits = self.expand(module, bits)
        block = self.modules.get(instance.kind)
        if block is not None:
            names = self.bits_of(block, pin)
            if len(names) != len(bits):
                raise Failure(f"{module.name}: {instance.name}.{pin} takes {len(names)} bits, given {len(bits)}")
            return list(zip(names, bits))
        if len(bits) > 1:
            return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
        return [(pin, bit) for bit in bits]

    def connectivity(self, module):
        drivers = {}
        connections = {}
        for instance in module.instances:
            block = self.modules.get(instance.kind)
            if block is None and instance.kind not in self.outputs:
                raise Failure(f"{module.name}: no model of {instance.kind}")
            outputs = {name for name, kind in block.directions.items() if kind == "output"} if block else \
                self.outputs[instance.kind]
            pins = {}
            for pin, bits in instance.pins.items():
                for pin_bit, (kind, name) in self.pin_bits(instance, pin, bits, module):
                    pins[pin_bit] = (kind, name)
                    base = pin_bit.split("[")[0]
                    if base in outputs and kind == "net":
                        if name in drivers:
                            raise Failure(f"{module.name}: net {name} has two drivers")
                        drivers[name] = (instance, pin_bit)
            connections[instance.name] = pins
        return drivers, connections

    def trace(self, module_name, output_bit):
        key = (module_name, output_bit)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        if not hasattr(module, "drivers"):
            module.drivers, module.connections = self.connectivity(module)
            module.on_chain = {}
        inputs = {bit for name, kind in module.directions.items() if kind == "input"
                  for bit in self.bits_of(module, name)}
        length = spares = 0
        inverted = False
        kind, net = "net", output_bit
        where = f"port {output_bit}"
        for _ in range(1000000):
            if kind == "constant":
                raise Failure(f"{module_name}: the chain to {output_bit} is tied to {net} at {where}")
            if net in inputs:
                break
            if net not in module.drivers:
                raise Failure(f"{module_name}: the chain to {output_bit} meets the undriven net {net} at {where}")
            instance, pin = module.drivers[net]
            pins = module.connections[instance.name]
            where = f"{instance.name}.{pin}"
            if where in module.on_chain:
                raise Failure(f"{module_name}: {where} lies on the chains to {module.on_chain[where]} and {output_bit}")
            module.on_chain[where] = output_bit
            if instance.kind.startswith("sg13g2_sdf") and pin in ("Q", "Q_N"):
                length += 1
                spares += net_name(instance.name).startswith("spare_")
                inverted ^= pin == "Q_N"
                kind, net = pins.get("SCD", ("constant", "nothing"))
                where = f"{instance.name}.SCD"
            elif instance.kind.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                kind, net = pins["A"]
            elif instance.kind.startswith("sg13g2_inv_"):
                inverted = not inverted
                kind, net = pins["A"]
            elif instance.kind in self.modules and pin.startswith("scan_out"):
                inner_length, inner_spares, inner_inverted, inner_input = self.trace(instance.kind, pin)
                if not inner_input.startswith("scan_in"):
                    raise Failure(f"{instance.kind}: the chain to {pin} starts at {inner_input}")
                length += inner_length
                spares += inner_spares
                inverted ^= inner_inverted
                kind, net = pins[inner_input]
                where = f"{instance.name}.{inner_input}"
            else:
                raise Failure(f"{module_name}: the chain to {output_bit} meets {instance.kind} {instance.name} "
                              f"at pin {pin}")
        else:
            raise Failure(f"{module_name}: the chain to {output_bit} does not end")
        self.traced[key] = (length, spares, inverted, net)
        return self.traced[key]

    def scan_flops(self, module_name):
        module = self.modules[module_name]
        count = spares = 0
        plain = []
        for instance in module.instances:
            if instance.kind.startswith("sg13g2_sdf"):
                count += 1
                spares += net_name(instance.name).startswith("spare_")
            elif PLAIN_FLOP.match(instance.kind):
                plain.append(net_name(instance.name))
            elif instance.kind in self.modules:
                inner = self.scan_flops(instance.kind)
                count += inner[0]
                spares += inner[1]
                plain.extend(f"{net_name(instance.name)}.{name}" for name in inner[2])
        return count, spares, plain


def main():
    parser = argparse.ArgumentParser(description="count the flops of each scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for the output pins")
    parser.add_argument("--lengths", help="file to write each chain's index, flop count and inversion to")
    parser.add_argument("--netlists", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            modules.update(parse_netlist(path))
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in the netlists")
        design = Design(modules, cell_outputs(arguments.cells))
        top = modules[arguments.top]
        if "scan_out" not in top.ranges or "scan_in" not in top.ranges:
            raise Failure(f"{arguments.top} has no scan_in and scan_out buses")
        chains = len(design.bits_of(top, "scan_out"))
        lengths = []
        chain_spares = []
        lines = []
        for chain in range(chains):
            length, spares, inverted, source = design.trace(arguments.top, f"scan_out[{chain}]")
            if source != f"scan_in[{chain}]":
                raise Failure(f"chain {chain} starts at {source}")
            lengths.append(length)
            chain_spares.append(spares)
            print(f"FIGURE scan_chain{chain}_flops {length}")
            print(f"FIGURE scan_chain{chain}_spares {spares}")
            lines.append(f"{chain} {length} {int(inverted)}")
        flops, spares, plain = design.scan_flops(arguments.top)
        print(f"FIGURE scan_flops {flops}")
        print(f"FIGURE spare_scan_flops {spares}")
        if plain:
            raise Failure(f"{len(plain)} flops are no scan flops, such as {' '.join(plain[:4])}")
        if sum(lengths) != flops:
            raise Failure(f"the chains hold {sum(lengths)} flops of {flops}, "
                          f"{sum(chain_spares)} spares of {spares}")
        if min(lengths) == 0:
            raise Failure(f"chain {lengths.index(0)} holds no flop")
    except Failure as failure:
        print(f"FAIL scan_chains {failure}")
        sys.exit(1)
    except (IndexError, KeyError, ValueError) as error:
        print(f"FAIL scan_chains cannot parse the netlists: {error!r}")
        sys.exit(1)

    print(f"PASS scan_chains {chains} chains hold all {flops} scan flops, {spares} spares among them")
    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
