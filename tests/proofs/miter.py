#!/usr/bin/env python3
"""Sequential equivalence of a module and one mutant of it, as a miter proved with sby."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
SUFFIX = "_mutant"

READ_FLAGS = "-j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --unroll-limit 100000"

# the passes that the mutant check runs after reading, so that a change given on a cell finds the same cell.
# The check also removes formal cells, which here are the miter's own
CLEAN = ["proc", "opt_expr -mux_undef -mux_bool", "opt_clean", "opt_reduce -fine",
         "wreduce", "opt_expr -mux_undef -mux_bool", "opt_clean", "wreduce", "opt_clean"]


class Proof:
    def __init__(self, top, files, renamed, edits=(), cell=None, reset_cycles=2, depth=4, engine="smtbmc yices",
                 timeout=900, differ=None, helpers=True, cut=()):
        self.top = top                  # module under proof
        self.files = files              # sources under rtl/, packages first
        self.renamed = renamed          # modules copied with the suffix, the top among them
        self.edits = edits              # (module, old text, new text) in the renamed copies
        self.cell = cell                # (module, source line, cell type, port, bit, value) tied in the copy
        self.reset_cycles = reset_cycles
        self.depth = depth
        self.engine = engine
        self.timeout = timeout

        # registers that may differ between the copies, each with the condition under which they agree;
        # every other register must agree in every cycle, which makes the induction one step deep
        self.differ = differ or {}

        # without the registers' assertions only the outputs are compared, which a bad input must fail on
        self.helpers = helpers

        # registers proved equal first, on their own cone, and then shared by both copies, so that the
        # outputs' proof needs no two copies of a multiplier
        self.cut = cut


# lane draw 13: lane_magnitude, sum_valid without its reset
# lane draw 21: lane_frame_output, bit 2 of the index check of entry_count[tail] at line 198 at 0
# top draw 15: lane_window, product_a0 loaded in every cycle
# the bad inputs: mutants that change an output, which each proof must fail on
PROOFS = {
    "magnitude_sum_valid": Proof(
        top="lane_magnitude",
        files=["lane/lane_magnitude_root.sv", "lane/lane_magnitude.sv"],
        renamed=["lane_magnitude"],
        edits=[("lane_magnitude", "      square_valid <= 1'b0;\n      sum_valid <= 1'b0;\n",
                "      square_valid <= 1'b0;\n"),
               ("lane_magnitude", "      sum_valid <= square_valid;\n", ""),
               ("lane_magnitude", "  // square root, two result bits a stage\n",
                "  always_ff @(posedge clk) begin\n    sum_valid <= square_valid;\n  end\n\n"
                "  // square root, two result bits a stage\n")],
        differ={r"g_root\[1\]\.u_root\.in_valid": "rst_n",
                r"g_root\[1\]\.u_root\.out_(control|root|remainder|rest)": "gold.g_root[1].u_root.out_valid"}),
    "magnitude_sum_valid_bad": Proof(
        top="lane_magnitude",
        files=["lane/lane_magnitude_root.sv", "lane/lane_magnitude.sv"],
        renamed=["lane_magnitude"],
        edits=[("lane_magnitude", "      sum_valid <= square_valid;\n", "      sum_valid <= square_valid || in_valid;\n")],
        helpers=False, depth=16),
    "window_product_a0": Proof(
        top="lane_window",
        files=["lane/lane_cosine.sv", "lane/lane_window.sv"],
        renamed=["lane_window"],
        edits=[("lane_window", "    if (in_valid && in_tags[0]) begin\n      product_a0 <= dwell_a0;\n"
                "      product_a1 <= dwell_a1;\n      product_a2 <= dwell_a2;\n    end\n",
                "    product_a0 <= dwell_a0;\n    if (in_valid && in_tags[0]) begin\n"
                "      product_a1 <= dwell_a1;\n      product_a2 <= dwell_a2;\n    end\n")],
        differ={r"product_a0": "gold.lookup_valid && gold.lookup_bundle[2]"}, cut=["weight_a0"]),
    "window_product_a0_bad": Proof(
        top="lane_window",
        files=["lane/lane_cosine.sv", "lane/lane_window.sv"],
        renamed=["lane_window"],
        edits=[("lane_window", "      product_a0 <= dwell_a0;\n", "      product_a0 <= dwell_a1;\n")],
        helpers=False, depth=16),
    "frame_output_index": Proof(
        top="lane_frame_output",
        files=["lane/lane_frame_output.sv"],
        renamed=["lane_frame_output"],
        cell=("lane_frame_output", 198, "$ge", "A", 2, 0)),
    "frame_output_index_bad": Proof(
        top="lane_frame_output",
        files=["lane/lane_frame_output.sv"],
        renamed=["lane_frame_output"],
        cell=("lane_frame_output", 198, "$ge", "B", 0, 1),
        helpers=False, depth=16),
}


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def module_text(source, name):
    match = re.search(r"^module\s+%s\b.*?^endmodule\b" % re.escape(name), source, re.S | re.M)
    if not match:
        sys.exit(f"module {name} not found")
    return match.group(0)


def gate_sources(proof, out):
    """The renamed modules, with the mutant's edits and every reference to a renamed module renamed too."""
    texts = []
    for path in proof.files:
        source = (RTL / path).read_text()
        for name in re.findall(r"^module\s+(\w+)", source, re.M):
            if name in proof.renamed:
                text = module_text(source, name)
                texts.append((name, text, source[:source.index(text)].count("\n")))
    result = []
    proof.line_shift = {}
    line = 0
    for name, text, start in texts:
        proof.line_shift[name] = line - start
        for other in proof.renamed:
            text = re.sub(r"\b%s\b" % other, other + SUFFIX, text)
        for module, old, new in proof.edits:
            if module == name:
                if text.count(old) != 1:
                    sys.exit(f"edit of {name} matches {text.count(old)} times: {old!r}")
                text = text.replace(old, new)
        result.append(text)
        line += text.count("\n") + 2
    path = out / "mutant.sv"
    path.write_text("\n\n".join(result) + "\n")
    return path


def design_json(proof, out):
    """Ports and registers of the original module, flattened."""
    files = " ".join(str(RTL / path) for path in ["common/emi_pkg.sv"] + proof.files)
    script = out / "gold.ys"
    script.write_text(f"read_slang --top {proof.top} {READ_FLAGS} {files}\n" + "\n".join(CLEAN)
                      + "\nflatten\nmemory_map\nopt_clean\nwrite_json gold.json\n"
                      + "opt_dff\nopt_merge -share_all\nopt_clean\nwrite_json merged.json\n")
    if run(["yosys", "-q", "-s", str(script)], out / "gold.log", out):
        sys.exit(f"reading {proof.top} failed, see {out / 'gold.log'}")
    module = json.loads((out / "gold.json").read_text())["modules"][proof.top]
    merged = json.loads((out / "merged.json").read_text())["modules"][proof.top]
    if proof.cut and flip_flop_bits(merged) != flip_flop_bits(module):
        sys.exit("registers of the module share their inputs, so merging the copies' registers is not sound")
    return module


def flip_flop_bits(module):
    return sum(len(cell["connections"]["Q"]) for cell in module["cells"].values() if "dff" in cell["type"])


def ports(module):
    result = []
    for name, port in module["ports"].items():
        result.append((name, port["direction"], len(port["bits"])))
    return result


def registers(module):
    """Hierarchical names of the wires that flip-flops drive, for the equal start."""
    driven = set()
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$dffsr",
                            "$dffsre", "$sdffce"):
            driven.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif cell["type"].startswith("$mem"):
            sys.exit("a memory is left after memory_map")
    # one name for every flip-flop bit: the deepest name that holds flip-flop bits only, so that an
    # alias in an enclosing module (an array of stage outputs, say) does not join registers
    candidates = []
    for name, net in module["netnames"].items():
        bits = [b for b in net["bits"] if isinstance(b, int)]
        path = net.get("attributes", {}).get("hdlname", name).split(" ")
        if net.get("hide_name") or any("$" in part for part in path) or not driven.intersection(bits):
            continue
        pure = len(bits) == len(net["bits"]) and driven.issuperset(bits)
        candidates.append((not pure, -len(path), len(bits), ".".join(path), set(bits)))
    names = {}
    covered = set()
    for _, _, _, path, bits in sorted(candidates):
        bits &= driven
        if bits - covered:
            names[path] = bits
            covered |= bits
    missing = driven - covered
    if missing:
        sys.exit(f"{len(missing)} flip-flop bits have no public name")
    return dict(sorted(names.items()))


def reference(path):
    # memory words come out of memory_map as name[index], which is also their reference
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*", part) else "\\" + part + " "
                    for part in path.split("."))


def wrapper(proof, module, out, phase):
    """phase: all (outputs and registers), registers (those of differ and cut alone) or outputs (with every
    register that agrees in every cycle)."""
    lines = ["module miter ("]
    port_list = ports(module)
    inputs = [(n, w) for n, d, w in port_list if d == "input"]
    outputs = [(n, w) for n, d, w in port_list if d == "output"]
    lines.append(",\n".join(f"  input logic [{w - 1}:0] {n}" for n, w in inputs))
    lines.append(");\n")
    for n, w in outputs:
        lines.append(f"  logic [{w - 1}:0] gold_{n};\n  logic [{w - 1}:0] gate_{n};")
    connections = [f".{n}({n})" for n, _ in inputs]
    for prefix, name in (("gold", proof.top), ("gate", proof.top + SUFFIX)):
        conns = connections + [f".{n}({prefix}_{n})" for n, _ in outputs]
        lines.append(f"\n  {name} {prefix} (\n    " + ",\n    ".join(conns) + "\n  );")
    lines.append(f"""
  // cycles since the start, saturating
  logic [3:0] cycle = 4'd0;
  logic       rst_n_last = 1'b0;
  logic       rst_n_before = 1'b0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
    rst_n_last <= rst_n;
    rst_n_before <= rst_n_last;
  end

  // reset from the start for {proof.reset_cycles} edges, and no later reset shorter than two edges
  always_comb begin
    if (cycle < 4'd{proof.reset_cycles}) begin
      assume (!rst_n);
    end
    assume (!(rst_n && !rst_n_last && rst_n_before));
  end

  // both copies start from the same arbitrary state
  always_comb begin
    if (cycle == 4'd0) begin""")
    names = registers(module)
    for name in names:
        ref = reference(name)
        lines.append(f"      assume (gold.{ref} == gate.{ref});")
    lines.append("    end\n  end\n")
    lines.append("  always_comb begin")
    for n, _ in outputs if phase != "registers" else []:
        lines.append(f"    assert (gold_{n} == gate_{n});")
    # a name that shares bits with a register that may differ takes its condition too
    conditions = {name: [c for pattern, c in proof.differ.items() if re.fullmatch(pattern, name)] for name in names}
    for name, bits in names.items():
        for other, other_bits in names.items():
            if other != name and bits & other_bits:
                conditions[name] += conditions[other]
    chosen = []
    if phase == "all" and proof.helpers:
        chosen = list(names)
    elif phase == "registers":
        chosen = [name for name in names if any(re.fullmatch(pattern, name) for pattern in list(proof.differ) + list(proof.cut))]
    elif phase == "outputs" and proof.helpers:
        chosen = [name for name in names if not any(re.fullmatch(pattern, name) for pattern in proof.differ)]
    for name in chosen:
        ref = reference(name)
        condition = " && ".join(f"({c})" for c in sorted(set(conditions[name])))
        if condition:
            lines.append(f"    assert (!({condition}) || gold.{ref} == gate.{ref});")
        else:
            lines.append(f"    assert (gold.{ref} == gate.{ref});")
    lines.append("  end\n\nendmodule")
    path = out / "miter.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def cell_edit(proof, design):
    """Yosys commands that tie one pin bit of the cell that the mutant changes, in the copy."""
    if proof.cell is None:
        return []
    module, line, kind, port, bit, value = proof.cell

    # the wrapper's references inline both copies, so the cell is found by its place in the copy's source
    place = r"(^|/)mutant\.sv:%d\." % (line + proof.line_shift[module])
    found = [(name, cell) for name, cell in design["cells"].items()
             if cell["type"] == kind and re.search(place, cell["attributes"].get("src", ""))]
    if len(found) != 1:
        sys.exit(f"{len(found)} cells of type {kind} at line {line}")
    name, cell = found[0]
    bits = list(cell["connections"][port])
    bits[bit] = str(value)
    nets = {}
    for net_name, net in design["netnames"].items():
        for index, b in enumerate(net["bits"]):
            nets.setdefault(b, (net_name, index))
    # a new wire carries the changed connection, one bit at a time, because a concatenation would need
    # spaces that a command line splits on
    commands = ["cd miter", f"add -wire mutant_{port} {len(bits)}"]
    for index, b in enumerate(bits):
        if isinstance(b, str):
            source = f"1'{b}"
        else:
            net_name, net_index = nets[b]
            if re.search(r"[\[\] ]", net_name):
                sys.exit(f"the net {net_name} cannot be named on a command line")
            source = f"{net_name}[{net_index}]"
        commands.append(f"connect -set mutant_{port}[{index}] {source}")
    commands += [f"connect -port {name} {port} mutant_{port}", "cd .."]
    return commands


def netlist(out, files):
    """The miter as read, before any change, for the names of its cells."""
    script = out / "netlist.ys"
    script.write_text(f"read_slang --top miter {READ_FLAGS} {files}\nhierarchy -top miter\n" + "\n".join(CLEAN)
                      + "\nwrite_json netlist.json\n")
    if run(["yosys", "-q", "-s", str(script)], out / "netlist.log", out):
        sys.exit(f"reading the miter failed, see {out / 'netlist.log'}")
    return json.loads((out / "netlist.json").read_text())["modules"]["miter"]


def cut_edit(proof, design):
    """Commands that give the copy the original's registers of proof.cut, once they are proved equal."""
    commands = ["cd miter"]
    for name in proof.cut:
        if re.search(r"[\[\] ]", name):
            sys.exit(f"the register {name} cannot be named on a command line")
        driver = f"$driver$gate.{name}"
        if driver not in design["cells"]:
            sys.exit(f"no flip-flop drives gate.{name}")
        width = len(design["netnames"][f"gate.{name}"]["bits"])
        commands += [f"add -wire cut_{name} {width}", f"connect -port {driver} Q cut_{name}",
                     f"connect -set gate.{name} gold.{name}"]
    # the copies' registers that now have the same inputs are merged, which is sound because both copies
    # start equal and no register of the module shares its inputs with another (checked on the original)
    return commands + ["cd ..", "memory_map", "opt_dff", "opt_merge -share_all", "opt_clean"]


def prove(proof, out, sources, edits, label):
    depth = f"depth {proof.depth}\n" if proof.depth else ""
    (out / "miter.sby").write_text(
        f"[options]\nmode prove\n{depth}timeout {proof.timeout}\n\n[engines]\n{proof.engine}\n\n"
        f"[script]\nread_slang --top miter {READ_FLAGS} {' '.join(path.name for path in sources)}\n"
        f"hierarchy -top miter\n" + "\n".join(CLEAN + edits) + "\nflatten\nmemory_map\nprep -top miter\n\n"
        "[files]\n" + "\n".join(str(path) for path in sources) + "\n")
    status = run(["sby", "-f", "miter.sby"], out / "sby.log", out)
    lines = (out / "sby.log").read_text().splitlines()
    result = next((line.split("DONE (")[1].split(",")[0] for line in lines if "DONE (" in line), "ERROR")

    # the assertion that failed, which for a mutant that changes an output should be an output's
    failed = [line.split(" at ")[-1] for line in lines if "failed assertion" in line]
    where = ""
    if failed:
        number = int(failed[0].split(":")[1].split(".")[0])
        where = ", failed: " + (out / "miter.sv").read_text().splitlines()[number - 1].strip()
    print(f"{label}: {result} (sby exit {status}{where})")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(PROOFS))
    parser.add_argument("out")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    args = parser.parse_args()
    proof = PROOFS[args.name]
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    module = design_json(proof, out)
    mutant = gate_sources(proof, out)
    phases = [("all", out)] if not proof.cut else [("registers", out / "registers"), ("outputs", out / "outputs")]
    results = []
    for phase, folder in phases:
        folder.mkdir(parents=True, exist_ok=True)
        sources = [RTL / "common/emi_pkg.sv"] + [RTL / path for path in proof.files]
        sources += [mutant, wrapper(proof, module, folder, phase)]
        files = " ".join(str(path) for path in sources)
        edits = []
        if proof.cell or phase == "outputs":
            design = netlist(folder, files)
            edits = cell_edit(proof, design) + (cut_edit(proof, design) if phase == "outputs" else [])
        results.append(prove(proof, folder, sources, edits, f"{args.name} {phase}"))
    result = "PASS" if all(r == "PASS" for r in results) else ("FAIL" if "FAIL" in results else "UNDECIDED")
    print(f"{args.name}: {result}, expected {args.expect.upper()}")
    if (args.expect == "pass" and result != "PASS") or (args.expect == "fail" and result != "FAIL"):
        sys.exit(1)


if __name__ == "__main__":
    main()
