import re
import sys


def main():
    path = sys.argv[1]
    layers = set(sys.argv[2:])
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if size is None:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # pin shapes by layer
    pins = {}
    for block in re.findall(r"^\s*PIN\s.*?^\s*END\s+\S+", text, re.M | re.S):
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer is not None:
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))

    # the outline's part of each obstruction stays whole; past the outline only the stretches away from
    # the pins on that edge stay blocked, since supply wires do reach there
    def outside(box, layer):
        x0, y0, x1, y1 = box
        pieces = []
        strips = [
            ("x", (x0, y0, x1, min(y1, 0.0)), lambda pin: pin[1] <= 0.0),
            ("x", (x0, max(y0, height), x1, y1), lambda pin: pin[3] >= height),
            ("y", (x0, max(y0, 0.0), min(x1, 0.0), min(y1, height)), lambda pin: pin[0] <= 0.0),
            ("y", (max(x0, width), max(y0, 0.0), x1, min(y1, height)), lambda pin: pin[2] >= width),
        ]
        for axis, strip, on_edge in strips:
            if strip[0] >= strip[2] or strip[1] >= strip[3]:
                continue
            low, high = (strip[0], strip[2]) if axis == "x" else (strip[1], strip[3])
            gaps = sorted(
                ((pin[0] - 1.0, pin[2] + 1.0) if axis == "x" else (pin[1] - 1.0, pin[3] + 1.0))
                for pin in pins.get(layer, []) if on_edge(pin))
            start = low
            for gap_low, gap_high in gaps + [(high, high)]:
                if gap_low > start:
                    end = min(gap_low, high)
                    pieces.append((start, strip[1], end, strip[3]) if axis == "x" else (strip[0], start, strip[2], end))
                start = max(start, gap_high)
        return pieces

    out = []
    in_obs = False
    layer = None
    clipped = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        elif in_obs and stripped.startswith("RECT") and layer in layers:
            box = tuple(float(value) for value in stripped.split()[1:5])
            inner = (max(box[0], 0.0), max(box[1], 0.0), min(box[2], width), min(box[3], height))
            if inner != box:
                clipped += 1
                indent = line[: len(line) - len(line.lstrip())]
                line = "".join(indent + "RECT  %g %g %g %g ;\n" % piece for piece in [inner] + outside(box, layer))
        out.append(line)
    open(path, "w").write("".join(out))
    print(f"{path}: {clipped} obstructions cut open at the pins on the outline of {width} x {height}")


if __name__ == "__main__":
    main()
