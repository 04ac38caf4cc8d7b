import argparse
import csv
import re
import sys
import textwrap

COLUMNS = ["bus", "order", "from", "to", "slot", "bits", "found", "tied", "missing", "nets", "lengths", "vias",
           "repeaters", "delay_cells", "start", "end", "straight", "jogged", "one_layer", "detoured", "offset_um",
           "channel_layers", "pin_off_track_um", "setup_slack", "setup_path", "hold_slack", "hold_path", "arrival"]
STRUCTURE = COLUMNS[:23]

# hops of each bus that the interface names: streams and results pass one lane per hop, the others reach
# every lane
EXPECTED = {f"stream {k}": k + 2 for k in range(4)}
EXPECTED.update({f"result {k}": k + 1 for k in range(4)})
EXPECTED.update({f"acknowledge {k}": k + 1 for k in range(4)})
EXPECTED.update({"configuration": 4, "reset": 8, "scan enable": 4, "clock": 4})
RANK = list(EXPECTED) + ["stream, idle", "result, idle", "acknowledge, idle"]
PER_LANE = {"reset", "scan enable", "clock"}

PARASITICS = {
    "signoff": "the parasitics that sign-off extracted at each corner",
    "flow": "the layout flow's own extraction (``6_final.spef``), the same at both corners, because sign-off's "
            "parasitics were not found",
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def stop(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_hops(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                stop(f"{path}: unexpected columns {reader.fieldnames}")
            rows = list(reader)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not rows:
        stop(f"{path} holds no hop")
    return rows


def number(text, what):
    try:
        return float(text)
    except ValueError:
        stop(f"cannot read {what} from '{text}'")


def lane_index(name):
    found = re.search(r"u_lane(\d+)", name)
    return int(found.group(1)) if found else -1


def sort_key(row):
    bus = row["bus"]
    if bus not in RANK:
        stop(f"unknown bus '{bus}'")
    order = int(row["order"])
    if bus in PER_LANE:
        return (RANK.index(bus), lane_index(row["to"]), order)
    return (RANK.index(bus), order, int(row["slot"]), lane_index(row["from"]))


def literal(name):
    return f"``{name}``"


def hop_text(row):
    start, end, bus = row["from"], row["to"], row["bus"]
    if start == "port":
        if bus.startswith("stream"):
            return "west ports to input registers"
        port = "clk" if bus == "clock" else "scan_en"
        return f"{literal(port)} port to {literal(end)}"
    if bus == "reset":
        if start == "top":
            return f"top to the station below {literal(end.split()[0])}"
        return f"station to {literal(end)}"
    names = [literal(name) if name != "top" else name for name in (start, end)]
    return f"{names[0]} to {names[1]}, slot {row['slot']}"


def feedthrough(row):
    start, bus = row["from"], row["bus"]
    if not re.fullmatch(r"u_lane\d+", start):
        return ""
    if bus.startswith("result ") and lane_index(start) == int(bus.split()[1]):
        return ""
    return start


def station_text(names, limit=4):
    shown = []
    for name in names[:limit]:
        whole = re.fullmatch(r"(u_lane\d+)/(\d+) register groups", name)
        if whole:
            shown.append(f"{whole.group(2)} register groups of {literal(whole.group(1))}")
        else:
            shown.append(literal(name.removeprefix("port ")))
    if len(names) > limit:
        return ", ".join(shown) + f" and {len(names) - limit} more"
    return ", ".join(shown)


def split_list(text):
    return [part for part in text.split(", ") if part]


def layers(row):
    parts = []
    total = 0.0
    for item in row["lengths"].split():
        layer, value = item.split(":")
        length = number(value, f"a wire length of {row['bus']}")
        total += length
        parts.append((layer, length))
    return parts, total


def channel_text(row):
    if row["straight"] == "":
        inside = "top" in (row["from"], row["to"]) and row["from"] != "port" and row["bus"] not in PER_LANE
        return "top column" if inside else ""
    wires = int(row["found"]) - int(row["tied"])
    on_layers = row["channel_layers"].replace(" ", ", ")
    if int(row["straight"]) == wires:
        return f"straight on {on_layers}"
    text = f"{on_layers}, {row['jogged']} of {wires} jog up to {row['offset_um']} um"
    if int(row["detoured"]) > 0:
        text += f", {row['detoured']} of them through repeaters"
    return text


def describe(row):
    if row["bus"].endswith(", idle"):
        return (f"the idle {row['bus'].split(',')[0]} slot {row['slot']} from {literal(row['from'])} to "
                f"{literal(row['to'])}")
    return f"{row['bus']}, {hop_text(row)}"


def merge(slow_rows, fast_rows):
    def key(row):
        return (row["bus"], row["from"], row["to"], row["slot"])
    fast = {key(row): row for row in fast_rows}
    if len(fast) != len(fast_rows) or len(slow_rows) != len(fast_rows):
        stop("the slow and fast sessions found different hops")
    hops = []
    for row in slow_rows:
        other = fast.get(key(row))
        if other is None or any(row[column] != other[column] for column in STRUCTURE):
            stop(f"the slow and fast sessions disagree on {row['bus']}, {row['from']} to {row['to']}")
        hop = dict(row)
        hop["hold_slow"] = row["hold_slack"]
        hop["hold_fast"] = other["hold_slack"]
        hop["hold_path_fast"] = other["hold_path"]
        hop["arrival_fast"] = other["arrival"]
        hops.append(hop)
    return sorted(hops, key=sort_key)


def check(hops):
    for bus, count in EXPECTED.items():
        found = [hop for hop in hops if hop["bus"] == bus]
        missing = [hop for hop in found if hop["missing"]]
        for hop in missing:
            fail(f"bus {bus}, {hop['from']} to {hop['to']}: {int(hop['bits']) - int(hop['found'])} of "
                 f"{hop['bits']} wires not found ({hop['missing']})")
        if len(found) != count:
            fail(f"bus {bus}: {len(found)} of {count} hops found")
        elif not missing:
            wires = sum(int(hop["found"]) for hop in found)
            print(f"PASS bus {bus}: {count} {'hop' if count == 1 else 'hops'}, {wires} wires")

    for hop in hops:
        name = f"{hop['bus']}, {hop['from']} to {hop['to']}, slot {hop['slot']}"
        live = int(hop["found"]) - int(hop["tied"])
        if live == 0:
            continue
        if hop["bus"] == "clock":
            for corner in ("arrival", "arrival_fast"):
                if hop[corner] == "":
                    fail(f"{name}: no clock arrival")
            continue
        values = {}
        for column, label in (("setup_slack", "setup"), ("hold_slow", "hold slow"), ("hold_fast", "hold fast")):
            if hop[column] == "":
                fail(f"{name}: no timed path for {label}")
                continue
            values[label] = number(hop[column], f"the {label} slack of {name}")
            if values[label] < 0:
                fail(f"{name}: {label} slack {hop[column]} ns")
        if len(values) == 3 and min(values.values()) >= 0:
            print(f"PASS slack {name}: setup {hop['setup_slack']}, hold {hop['hold_slow']} slow, "
                  f"{hop['hold_fast']} fast")


def worst(hops, column):
    timed = [hop for hop in hops if hop[column] != ""]
    return min(timed, key=lambda hop: float(hop[column]))


def summary(hops):
    timed = [hop for hop in hops if hop["setup_slack"] != "" and hop["hold_fast"] != ""]
    setup = worst(timed, "setup_slack")
    hold_slow, hold_fast = worst(timed, "hold_slow"), worst(timed, "hold_fast")
    if float(hold_slow["hold_slow"]) < float(hold_fast["hold_fast"]):
        hold, hold_value, hold_corner = hold_slow, float(hold_slow["hold_slow"]), "slow"
    else:
        hold, hold_value, hold_corner = hold_fast, float(hold_fast["hold_fast"]), "fast"
    short = [hop for hop in timed if min(float(hop[c]) for c in ("setup_slack", "hold_slow", "hold_fast")) < 0]
    if short:
        timing = f"{len(short)} of {len(timed)} timed hops miss setup or hold."
    else:
        timing = f"All {len(timed)} timed hops meet setup and hold."
    timing += (f" The smallest setup slack is {float(setup['setup_slack']):.3f} ns ({describe(setup)}), and the "
               f"smallest hold slack {hold_value:.3f} ns at the {hold_corner} corner ({describe(hold)}).")

    crossing = [hop for hop in hops if hop["straight"] != ""]
    wires = sum(int(hop["found"]) - int(hop["tied"]) for hop in crossing)
    straight = sum(int(hop["straight"]) for hop in crossing)
    one_layer = sum(int(hop["one_layer"]) for hop in crossing)
    layer_names = sorted({layer for hop in crossing if int(hop["detoured"]) == 0
                          for layer in hop["channel_layers"].split()})
    offset = max(float(hop["offset_um"]) for hop in crossing)
    off_track = max(float(hop["pin_off_track_um"]) for hop in crossing)
    if straight == wires:
        channel = (f"All {wires} wires between lanes run straight across their channel on one layer, as row R5 "
                   f"of the design review requires.")
    else:
        runs = "none runs straight" if straight == 0 else f"{straight} run straight"
        channel = (f"Of the {wires} wires between lanes, {one_layer} stay on {' and '.join(layer_names)} across "
                   f"their channel, and {runs}. The wires jog inside the channel by up to {offset:.2f} um from the "
                   f"height of their pins, so row R5 of the design review is not met as planned.")
        if off_track > 0:
            channel += (f" The lane pins lie {off_track:.2f} um off the top's routing tracks on their layer, and "
                        f"the router moves each wire onto a track between the pins.")
    for hop in crossing:
        if int(hop["detoured"]) > 0:
            channel += f" In {describe(hop)}, {hop['detoured']} wires leave the channel through repeaters."
    return [timing, channel]


def render(hops, parasitics):
    paragraphs = [
        "The table gives every bus of the top level, ``emi_scan``, hop by hop as routed. It is generated by "
        "``make bus-table`` with ``scripts/bus_table.tcl`` and ``scripts/bus_table.py`` from the top's final "
        "database (``6_final.odb`` of ``make final``), and from the lane's final database for the names of the "
        "registers inside the lanes. It is not edited by hand. ``make check-bus_table`` generates it again and "
        "fails when it differs from this file.",
        "The nets of each hop are found from the lane pins and ports that the Interface document names, and are "
        "followed through buffers, inverters and delay cells, which the table counts as repeaters. A length is "
        "the routed wire of every net of the hop, summed over whole nets, so the nets that the clock trunk, the "
        "reset run and ``scan_en`` share between lanes count in the row of each lane. Slack is the worst of the "
        "paths through the hop. They are timed with the functional constraints as the layout flow reads them "
        "(``scan_en`` under its multicycle path), propagated clocks, the lanes' Liberty views and "
        f"{PARASITICS[parasitics]}. Setup is timed at slow_1p08V_125C, hold at slow_1p08V_125C and "
        "fast_1p32V_m40C. For the clock the table gives the mean arrival at the lane's ``clk`` pin instead.",
        "A hop leaves through a feedthrough where its bus entered that lane on the other edge. A wire across a "
        "channel runs straight when it stays on one layer at the height of its pins, with no via and no "
        "repeater. Idle slots are wired between lanes like the others but carry no bus, because no lane lies "
        "beyond them.",
    ] + summary(hops)
    text = ["Bus table", "=========", ""]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, width=100, break_long_words=False, break_on_hyphens=False) + [""]
    text += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bus",
        "     - Hop",
        "     - Wires",
        "     - Layers (um)",
        "     - Length (um)",
        "     - Repeaters",
        "     - Stations",
        "     - Feedthrough",
        "     - Across the channel",
        "     - Setup (ns)",
        "     - Hold, slow and fast (ns)",
    ]
    for hop in hops:
        parts, total = layers(hop)
        wires = hop["found"] + (f", {hop['tied']} tied" if int(hop["tied"]) else "")
        repeaters = hop["repeaters"] + (f", {hop['delay_cells']} delay cells" if int(hop["delay_cells"]) else "")
        stations = f"{station_text(split_list(hop['start']))} to {station_text(split_list(hop['end']))}"
        if hop["bus"] == "clock":
            stations += f", arrival {hop['arrival']} ns slow, {hop['arrival_fast']} ns fast"
            setup, hold = "", ""
        else:
            setup = hop["setup_slack"]
            hold = f"{hop['hold_slow']}, {hop['hold_fast']}" if hop["hold_slow"] else ""
        cells = [hop["bus"], hop_text(hop), wires, ", ".join(f"{layer} {length:.1f}" for layer, length in parts),
                 f"{total:.1f}", repeaters, stations, literal(feedthrough(hop)) if feedthrough(hop) else "",
                 channel_text(hop), setup, hold]
        text.append(f"   * - {cells[0]}")
        text += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return "\n".join(text) + "\n"


def write_csv(hops, path):
    columns = ["bus", "from", "to", "slot", "wires", "tied", "nets", "length_um", "lengths_um_by_layer", "vias",
               "repeaters", "delay_cells", "start_stations", "end_stations", "feedthrough", "channel_straight",
               "channel_jogged", "channel_one_layer", "channel_detoured", "channel_offset_um", "channel_layers",
               "pin_off_track_um", "setup_slack_slow_ns", "setup_path", "hold_slack_slow_ns", "hold_slack_fast_ns",
               "hold_path_fast", "clock_arrival_slow_ns", "clock_arrival_fast_ns"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for hop in hops:
            parts, total = layers(hop)
            writer.writerow([hop["bus"], hop["from"], hop["to"], hop["slot"], hop["found"], hop["tied"], hop["nets"],
                             f"{total:.1f}", " ".join(f"{layer}:{length:.1f}" for layer, length in parts), hop["vias"],
                             hop["repeaters"], hop["delay_cells"], "; ".join(split_list(hop["start"])),
                             "; ".join(split_list(hop["end"])), feedthrough(hop), hop["straight"], hop["jogged"],
                             hop["one_layer"], hop["detoured"], hop["offset_um"], hop["channel_layers"],
                             hop["pin_off_track_um"], hop["setup_slack"], hop["setup_path"], hop["hold_slow"],
                             hop["hold_fast"], hop["hold_path_fast"], hop["arrival"], hop["arrival_fast"]])


def figures(hops):
    crossing = [hop for hop in hops if hop["straight"] != ""]
    timed = [hop for hop in hops if hop["setup_slack"] != ""]
    named = [hop for hop in hops if hop["bus"] in EXPECTED]
    print(f"FIGURE bus_hops {len(hops)}")
    print(f"FIGURE bus_repeaters {sum(int(hop['repeaters']) for hop in named)}")
    print(f"FIGURE bus_wires_between_lanes {sum(int(hop['found']) - int(hop['tied']) for hop in crossing)}")
    print(f"FIGURE bus_wires_straight {sum(int(hop['straight']) for hop in crossing)}")
    print(f"FIGURE bus_wires_one_layer {sum(int(hop['one_layer']) for hop in crossing)}")
    print(f"FIGURE bus_wires_through_repeaters {sum(int(hop['detoured']) for hop in crossing)}")
    print(f"FIGURE bus_jog_max_um {max(float(hop['offset_um']) for hop in crossing if int(hop['detoured']) == 0):.2f}")
    print(f"FIGURE bus_pin_off_track_um {max(float(hop['pin_off_track_um']) for hop in crossing):.2f}")
    for column, label in (("setup_slack", "setup_slow"), ("hold_slow", "hold_slow"), ("hold_fast", "hold_fast")):
        print(f"FIGURE bus_worst_{label}_ns {float(worst(timed, column)[column]):.3f}")


def compare(table, path):
    try:
        with open(path) as handle:
            committed = handle.read()
    except OSError:
        fail(f"table {path} is missing")
        return
    if committed == table:
        print(f"PASS table {path} matches the routed database")
        return
    old, new = committed.splitlines(), table.splitlines()
    for number_, (left, right) in enumerate(zip(old + [""] * len(new), new + [""] * len(old)), start=1):
        if left != right:
            fail(f"table {path} differs from the routed database at line {number_}: '{left.strip()}' "
                 f"against '{right.strip()}'")
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--parasitics", choices=sorted(PARASITICS), required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--doc")
    args = parser.parse_args()

    hops = merge(read_hops(args.slow), read_hops(args.fast))
    check(hops)
    figures(hops)
    table = render(hops, args.parasitics)
    with open(args.table, "w") as handle:
        handle.write(table)
    write_csv(hops, args.csv)
    if args.doc:
        compare(table, args.doc)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
