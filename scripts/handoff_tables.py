#!/usr/bin/env python3
# ------------------------------------------------------------------------
# handoff_tables.py    Datasheet tables from the hand-off and sign-off
# ------------------------------------------------------------------------

# Usage: handoff_tables.py --run "run 11" [--handoff DIR] [--signoff DIR] [--out DIR]
# Writes outline.rst, pins.rst, clocks.rst, ports.rst, chains.rst, power.rst
# and signoff.rst, which doc/integration.rst includes. A missing input fails
# the run.

import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ["SS", "TT", "FF"]
EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        stop(str(error))


def table(columns, rows):
    """An RST simple table."""
    widths = [max(len(str(cell)) for cell in [title] + [row[index] for row in rows])
              for index, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(columns), rule] + [line(row) for row in rows] + [rule]) + "\n"


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def bits_text(bits):
    """Bit indices in shift order, runs of three or more joined: 3 to 5, 0."""
    if bits == [None]:
        return ""
    parts, run = [], [bits[0]]
    for value in bits[1:] + [None]:
        step = run[-1] - run[-2] if len(run) > 1 else None
        if value is not None and abs(value - run[-1]) == 1 and (step is None or value - run[-1] == step):
            run.append(value)
            continue
        if len(run) >= 3:
            parts.append(f"{run[0]} to {run[-1]}")
        else:
            parts += [str(item) for item in run]
        run = [value]
    return ", ".join(parts)


# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

def pins(handoff, run):
    groups = {}
    for line in read_lines(handoff / "work" / "layout.tsv"):
        words = line.split("\t")
        if words[0] != "pin" or words[3] in ("POWER", "GROUND"):
            continue
        name, direction, layer, edge = words[1], words[2], words[4], words[9]
        x0, y0, x1, y1 = (float(value) for value in words[5:9])
        along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        entry = groups.setdefault((edge, base(name)), {"direction": direction, "layers": set(), "at": [], "count": 0})
        entry["layers"].add(layer)
        entry["at"].append(along)
        entry["count"] += 1
    if not groups:
        stop("no pins in layout.tsv")
    rows = []
    for (edge, name), entry in sorted(groups.items(), key=lambda item: (EDGE_ORDER[item[0][0]], min(item[1]["at"]))):
        axis = "x" if edge in ("south", "north") else "y"
        rows.append([edge, f"``{name}``", entry["direction"].lower(), entry["count"],
                     " ".join(sorted(entry["layers"])),
                     f"{axis} {min(entry['at']):.3f} to {max(entry['at']):.3f}"])
    return (f"The pins below are read from the final database of {run}. Positions are\n"
            "pin centres along the edge, in um from the die origin.\n\n" +
            ".. table:: Pins by edge\n\n" +
            indent(table(["Edge", "Port", "Dir", "Bits", "Layer", "Position (um)"], rows)))


def indent(text):
    return "".join(f"   {line}\n" if line else "\n" for line in text.splitlines())


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), 78, break_on_hyphens=False) + "\n\n"


# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

def clocks(handoff, run):
    rows = []
    for corner in CORNERS:
        lines = read_lines(handoff / "work" / f"clocks_{corner}.tsv")
        for line in lines[1:]:
            clock, _, sinks, low, mean, high, skew = line.split("\t")
            spread = float(high) - float(low)
            rows.append([f"``{clock}``", corner, sinks, low, mean, high, f"{spread:.1f}"])
    rows.sort(key=lambda row: (row[0], CORNERS.index(row[1])))
    return (f"Insertion delays are measured in {run} from an ideal edge at the clock port to\n"
            "the clock pins of every register and SRAM, with the extracted parasitics of\n"
            "each corner, without derates. Skew is the latest arrival less the\n"
            "earliest.\n\n" +
            ".. table:: Clock insertion delay and skew (ps)\n\n" +
            indent(table(["Clock", "Corner", "Sinks", "Min", "Mean", "Max", "Skew"], rows)))


# ------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------

GROUPS = [("link", r"link_rx_valid|link_rx_flit|link_tx_credit", r"link_rx_credit|link_tx_valid|link_tx_flit"),
          ("mesh", r"mesh_rx_valid|mesh_rx_flit|mesh_tx_ready", r"mesh_rx_ready|mesh_tx_valid|mesh_tx_flit|mesh_tx_rsp_flit"),
          ("RAS", r"ras_fence", r"ras_done"),
          ("register", r"reg_req|reg_we|reg_addr|reg_wdata", r"reg_ack|reg_rdata"),
          ("scan", r"scan_in", r"scan_out")]


def group_of(name, direction):
    for label, inputs, outputs in GROUPS:
        if re.fullmatch(inputs if direction == "in" else outputs, base(name)):
            return label
    return None


def budgets(handoff):
    found = {}
    text = "\n".join(read_lines(handoff / "work" / "func_SS.sdc"))
    for kind, value, clock, port in re.findall(
            r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -max .*?\[get_ports \{([^}]+)\}\]", text):
        direction = "in" if kind == "input" else "out"
        group = group_of(port, direction)
        if group is None:
            continue
        found.setdefault((group, direction), {}).setdefault((clock, float(value)), []).append(port)
    return found


def ports(handoff, signoff, run):
    rows = {}
    for (group, direction), by_budget in budgets(handoff).items():
        for (clock, value), names in by_budget.items():
            rows[(group, direction, clock, value)] = names
    row_of = {name: key for key, names in rows.items() for name in names}
    slacks = {}
    for corner in CORNERS:
        for line in read_lines(signoff / "timing" / "func" / corner / "sta.tsv"):
            words = line.split("\t")
            if words[0] != "slack":
                continue
            side, is_port, slack, end, start = words[1], words[3], float(words[4]) * 1000, words[5], words[6]
            name = end if is_port == "1" else start
            if name not in row_of or (is_port != "1" and row_of[name][1] != "in"):
                continue
            key = (row_of[name], side, corner)
            slacks[key] = min(slacks.get(key, slack), slack)
    if not rows:
        stop("no port budgets in func_SS.sdc")
    order = [group[0] for group in GROUPS]
    table_rows = []
    for key in sorted(rows, key=lambda key: (order.index(key[0]), key[1], key[2])):
        group, direction, clock, value = key
        cells = [group, direction, f"``{clock}``", f"{value:.0f}", len(rows[key])]
        for side in ("max", "min"):
            for corner in CORNERS:
                slack = slacks.get((key, side, corner))
                cells.append("" if slack is None else f"{slack:.1f}")
        table_rows.append(cells)
    rows = table_rows
    return (f"Budgets are the external delays of the SDC, counted from the mean clock\n"
            f"arrival at the block's registers. The slacks are sign-off's in ``func`` mode\n"
            f"for {run}, the worst over the ports of each row (setup, then hold). An input's\n"
            "slack is that of the paths that start at it.\n\n" +
            ".. table:: Port budgets and slack (ps)\n\n" +
            indent(table(["Ports", "Dir", "Clock", "Budget", "Bits",
                          "Setup SS", "Setup TT", "Setup FF", "Hold SS", "Hold TT", "Hold FF"], rows)))


# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

def chains(handoff, run):
    lengths, order = {}, []
    for line in read_lines(handoff / "work" / "layout.tsv"):
        words = line.split("\t")
        if words[0] == "chain_end":
            lengths[int(words[1])] = int(words[2])
        elif words[0] == "chain":
            order.append(words[3])
    if len(lengths) != 16 or len(order) != lengths.get(15):
        stop("layout.tsv lacks chain lengths or the order of chain 15")
    length_rows = [[f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", "``reg_clk``" if chain == 15 else "``clk``",
                    length, "inverted" if length % 2 else "direct"] for chain, length in sorted(lengths.items())]

    runs = []
    for position, name in enumerate(order, 1):
        register = re.sub(r"\$.*$", "", name)
        key, index = base(register), bit(register)
        if runs and runs[-1][1] == key:
            runs[-1][2].append(index)
            runs[-1][3] = position
        else:
            runs.append([position, key, [index], position])
    order_rows = [[f"{first}" if first == last else f"{first} to {last}", f"``{key}``", bits_text(bits)]
                  for first, key, bits, last in runs]
    return (f"The chains below are traced in the final database of {run}, from each\n"
            "``scan_in`` through the SI pins to ``scan_out``. Each flop inverts, so a chain\n"
            "of odd length delivers the inverse of what was shifted in.\n\n" +
            ".. table:: Scan chains\n\n" +
            indent(table(["Input", "Output", "Clock", "Flops", "Polarity"], length_rows)) +
            "\nThe ``reg_clk`` chain holds its registers in the order below, position 1 next\n"
            "to ``scan_in[15]``.\n\n" +
            ".. table:: Order of chain 15\n\n" +
            indent(table(["Position", "Register", "Bits in shift order"], order_rows)))


# ------------------------------------------------------------------------
# Outline, SRAMs and blockages
# ------------------------------------------------------------------------

def outline(handoff, run):
    rows, die, core = [], None, None
    for line in read_lines(handoff / "work" / "layout.tsv"):
        words = line.split("\t")
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
        elif words[0] == "core":
            core = [float(value) for value in words[1:5]]
        elif words[0] == "macro":
            x0, y0, x1, y1 = (float(value) for value in words[4:8])
            rows.append([f"``{words[1]}``", words[2], words[3], f"{x0:.3f}, {y0:.3f}", f"{x1:.3f}, {y1:.3f}"])
        elif words[0] == "blockage":
            x0, y0, x1, y1 = (float(value) for value in words[2:6])
            rows.append([f"{words[1]} placement blockage", "", "", f"{x0:.3f}, {y0:.3f}", f"{x1:.3f}, {y1:.3f}"])
    if die is None or core is None or not rows:
        stop("layout.tsv lacks the outline or the SRAMs")
    return (f"The outline of {run} is {die[2] - die[0]:.3f} um by {die[3] - die[1]:.3f} um, with its\n"
            f"origin at the lower left corner. The core lies {core[0] - die[0]:.2f} um inside it on\n"
            "every side, and the ring between holds pins and supply rings only. The\n"
            "SRAMs and the placement blockages of their channels are listed below, with\n"
            "their lower left and upper right corners in um.\n\n" +
            ".. table:: SRAMs and blockages\n\n" +
            indent(table(["Instance", "Master", "Orient", "Lower left", "Upper right"], rows)))


# ------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"


def load_report(signoff):
    path = signoff / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        stop(f"{path}: {error}")
    for key in ("version", "verdict", "not_run", "figures", "checks"):
        if key not in report:
            stop(f"{path} lacks '{key}'")
    return report


def items(report, check, kind):
    """Items of a check named kind/..., split into their name's parts."""
    found = []
    for item in report["checks"].get(check, {}).get("items", []):
        parts = item["name"].split("/")
        if parts[0] == kind:
            found.append((parts[1:], item))
    if not found:
        stop(f"report.json has no {check} item {kind}/...")
    return found


def parse(pattern, item):
    found = re.fullmatch(pattern, item["text"])
    if not found:
        stop(f"unparsed item {item['name']}: {item['text']}")
    return found


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        stop(f"report.json lacks the figure {name}")
    return value


def notes(report, check, word):
    return [note for note in report["checks"].get(check, {}).get("notes", []) if word in note]


def picoseconds(value, sign=False):
    # Below 1 ps two decimals are kept, so that a miss of a few tenths shows.
    digits = 2 if abs(value) < 1 else 1
    return f"{value:{'+' if sign else ''},.{digits}f}"


def power_run(report):
    """The workload power check's total: mW, test, mode and corner."""
    item = items(report, "power", "total")[0][1]
    found = parse(rf"({NUMBER}) mW on the run test=(\S+), mode (\S+), corner (\S+)", item)
    return float(found.group(1)), found.group(2), found.group(3), found.group(4)


# ------------------------------------------------------------------------
# Feed currents, static drop and workload power
# ------------------------------------------------------------------------

def database_units(signoff):
    path = signoff / "layout" / "final.def"
    try:
        with open(path) as lines:
            for line in lines:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    return int(found.group(1))
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        stop(str(error))
    stop(f"{path} has no UNITS line ahead of its components")


def feed_points(signoff, net):
    """Feed boxes in database units and the supply, from the solver's script."""
    path = signoff / "ir" / f"{net}.tcl"
    sources = volts = None
    for line in read_lines(path):
        if line.startswith("set ::so::sources "):
            sources = [(layer, *(int(value) for value in box)) for layer, *box in re.findall(
                r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]
        elif line.startswith("set ::so::volts "):
            found = re.fullmatch(rf'set ::so::volts "({NUMBER})"', line)
            volts = found and float(found.group(1))
    if not sources or not volts:
        stop(f"{path} lacks the feed points or the supply voltage")
    return sources, volts


def solver_power(signoff, net):
    path = signoff / "ir" / f"{net}.log"
    for line in read_lines(path):
        found = re.fullmatch(rf"Total power\s*: ({NUMBER}) W", line.strip())
        if found:
            return float(found.group(1))
    stop(f"{path} has no total power")


def feed_currents(signoff, net, boxes, units):
    """Current out of each feed point: the segments that leave its box."""
    def box_of(layer, x, y):
        x, y = round(float(x) * units), round(float(y) * units)
        for index, (box_layer, x0, y0, x1, y1) in enumerate(boxes):
            if box_layer == layer and x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    layers = {box[0] for box in boxes}
    currents, touched = [0.0] * len(boxes), set()
    path = signoff / "ir" / f"{net}.current.csv"
    try:
        with open(path, newline="") as source:
            rows = csv.reader(source)
            if next(rows, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
                stop(f"{path} does not start with the solver's header")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != 7:
                        raise ValueError
                    current = float(row[6])
                    if row[0] not in layers and row[3] not in layers:
                        continue
                    ends = box_of(*row[0:3]), box_of(*row[3:6])
                except (ValueError, IndexError):
                    stop(f"{path} line {number} unparsed: {','.join(row)}")
                if (ends[0] is None) == (ends[1] is None):
                    continue
                index = ends[0] if ends[1] is None else ends[1]
                currents[index] += current
                touched.add(index)
    except OSError as error:
        stop(str(error))
    if len(touched) != len(boxes):
        stop(f"{path}: {len(boxes) - len(touched)} feed points of {net} meet no segment")
    return currents


def feed_table(signoff, nets, run):
    units = database_units(signoff)
    rows = []
    for net in nets:
        boxes, volts = feed_points(signoff, net)
        currents = feed_currents(signoff, net, boxes, units)
        total = sum(currents)

        # A feed point that the parse missed shows as current lost against the solver's power.
        expected = solver_power(signoff, net) / volts
        if abs(total - expected) > 0.01 * expected:
            stop(f"the feed points of {net} carry {total * 1000:.2f} mA, the solver's power gives {expected * 1000:.2f} mA")

        largest = max(range(len(currents)), key=currents.__getitem__)
        _, x0, y0, x1, y1 = boxes[largest]
        rows.append([net, len(boxes), f"{total * 1000:.2f}", f"{total / len(boxes) * 1000:.2f}",
                     f"{currents[largest] * 1000:.2f}", f"{(x0 + x1) / 2 / units:.3f}, {(y0 + y1) / 2 / units:.3f}"])
    return (paragraph(f"The currents are read from sign-off's current map of {run}.",
                      "A feed point's current is the sum over the grid segments that leave it,",
                      "and the largest is given with the centre of its feed point in um.") +
            f".. table:: Feed currents ({run}, mA)\n\n" +
            indent(table(["Net", "Points", "Total", "Mean", "Largest", "At (um)"], rows)))


def drop_table(report, estimate, run):
    rows, limits = [], set()
    for parts, item in items(report, "ir", "drop"):
        found = parse(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)", item)
        drop, limit, millivolts, place, x, y = found.groups()
        limits.add(limit)
        rows.append([parts[0], f"{float(drop):.2f}%", f"{millivolts} mV", f"{float(drop) / float(limit):.0%}",
                     f"``{place}`` ({float(x):.3f}, {float(y):.3f})"])
    _, test, mode, corner = power_run(report)
    text = [f"The drop is sign-off's for {run}, at {corner} with the power of the ``{test}`` test",
            f"and with every feed point held ideal. Sign-off's limit is {' and '.join(sorted(limits))}% of the",
            "supply, and places are in um from the die origin."]
    if estimate:
        text.append("The drop rests on the estimate of the SRAM power.")
    return (paragraph(*text) +
            f".. table:: Static drop ({run}, {corner})\n\n" +
            indent(table(["Net", "Drop", "Worst", "Share of limit", "Where"], rows)))


POWER_GROUPS = [("macro_power_mw", "SRAM macros"), ("clock_power_mw", "clock network"),
                ("sequential_power_mw", "sequential cells"), ("combinational_power_mw", "combinational cells"),
                ("pad_power_mw", "pads")]


def power_table(report, estimate, run):
    total, test, mode, corner = power_run(report)
    rows = []
    for name, label in POWER_GROUPS:
        value = figure(report, name)
        if value:
            rows.append([label, f"{value:.1f} mW", "estimate" if estimate and name == "macro_power_mw" else ""])
    rows.append(["total", f"{figure(report, 'power_mw'):.1f} mW", "contains the SRAM estimate" if estimate else ""])
    rows.append(["of which leakage", f"{figure(report, 'leakage_power_mw'):.1f} mW", ""])
    text = [f"Power is sign-off's for the bench's ``{test}`` test in ``{mode}`` mode at {corner},",
            f"on the extracted layout of {run}. The test runs for {figure(report, 'workload_ns'):,.1f} ns",
            f"and takes {figure(report, 'workload_energy_nj'):,.1f} nJ."]
    if estimate:
        text.append("The SRAM figure is only what the macros' Liberty views and the project's"
                    " per-macro figures state, and is an estimate.")
    if notes(report, "power", "glitch"):
        text.append("Glitch power is not counted.")
    columns = ["Group", "Power", "Note"] if estimate else ["Group", "Power"]
    return (paragraph(*text) + f".. table:: Workload power ({run}, {corner})\n\n" +
            indent(table(columns, [row[:len(columns)] for row in rows])))


def power(signoff, run):
    report = load_report(signoff)
    nets = [parts[0] for parts, _ in items(report, "ir", "drop")]
    estimate = bool(notes(report, "power", "estimate"))

    # Marked parts, which the datasheet includes one by one in its subsections
    return (".. part feed-currents\n\n" + feed_table(signoff, nets, run) +
            "\n.. part static-drop\n\n" + drop_table(report, estimate, run) +
            "\n.. part workload-power\n\n" + power_table(report, estimate, run))


# ------------------------------------------------------------------------
# Sign-off limits
# ------------------------------------------------------------------------

SLACK = rf"({NUMBER}) ns \(at least ({NUMBER})\), .*?(?:; (\d+) of (\d+) endpoints miss, by .*)?"
PIN_LIMIT = rf"(\d+) pins over; worst \S+ ({NUMBER}) (ns|fF) \(at most ({NUMBER})\)"
PORT_SPREAD = rf"({NUMBER}) ns \(at most ({NUMBER})\), \S+ at {NUMBER}, mean {NUMBER}; (\d+) of (\d+) port registers over"
CLOCK_SLEW = rf"({NUMBER}) ps \(at most ({NUMBER})\), \S+; (\d+) of (\d+) pins over"


def limit_rows(label, entries, unit, bound, sign=False):
    """One row per mode: entries are (mode, corner, value, limit, status, excess)."""
    rows = []
    for mode in dict.fromkeys(entry[0] for entry in entries):
        chosen = [entry for entry in entries if entry[0] == mode]
        values = ", ".join(f"{corner} {picoseconds(value, sign) if unit == 'ps' else f'{value:.2f}'}"
                           for _, corner, value, _, _, _ in chosen)
        excess = [f"{text} at {corner}" for _, corner, _, _, _, text in chosen if text]
        limits = dict.fromkeys(f"{bound} {limit:,g} {unit}"
                               for _, _, _, limit, _, _ in chosen)
        failed = [corner for _, corner, _, _, status, _ in chosen if status != "pass"]
        rows.append([label, f"``{mode}``", f"{values} {unit}" + "".join(f", {text}" for text in excess),
                     ", ".join(limits), f"fail at {', '.join(failed)}" if failed else "pass"])
    return rows


def slack_rows(report, kind, label):
    entries = []
    for (mode, corner), item in items(report, "slack", kind):
        value, limit, missed, endpoints = parse(SLACK, item).groups()
        excess = f"{int(missed):,} of {int(endpoints):,} endpoints miss" if missed else ""
        entries.append((mode, corner, float(value) * 1000, float(limit) * 1000, item["status"], excess))
    return limit_rows(label, entries, "ps", "at least", sign=True)


def pin_rows(report, kind, label, unit):
    entries = []
    for (mode, corner), item in items(report, "electrical", kind):
        over, value, given, limit = parse(PIN_LIMIT, item).groups()
        scale = 1000 if given == "ns" else 1
        excess = f"{int(over):,} pins over" if int(over) else ""
        entries.append((mode, corner, float(value) * scale, float(limit) * scale, item["status"], excess))
    return limit_rows(label, entries, unit, "at most")


def spread_rows(report):
    by_clock = {}
    for (mode, corner, clock), item in items(report, "clocks", "port_skew"):
        value, limit, over, registers = parse(PORT_SPREAD, item).groups()
        excess = f"{int(over):,} of {int(registers):,} registers over" if int(over) else ""
        by_clock.setdefault(clock, []).append((mode, corner, float(value) * 1000, float(limit) * 1000,
                                               item["status"], excess))
    return [row for clock, entries in by_clock.items()
            for row in limit_rows(f"clock port spread, ``{clock}``", entries, "ps", "at most")]


def clock_slew_rows(report):
    entries = []
    for (mode, corner), item in items(report, "clocks", "slew"):
        value, limit, over, pins = parse(CLOCK_SLEW, item).groups()
        excess = f"{int(over):,} of {int(pins):,} pins over" if int(over) else ""
        entries.append((mode, corner, float(value), float(limit), item["status"], excess))
    return limit_rows("clock-pin slew", entries, "ps", "at most")


def reset_rows(report, signoff):
    """Slack on the bound of each port that only set_max_delay times, in the main mode."""
    setup = items(report, "slack", "setup")
    mode = setup[0][0][0]
    status = {corner: item["status"] for (item_mode, corner), item in setup if item_mode == mode}
    bounds, slacks = {}, {}
    for corner in status:
        for line in read_lines(signoff / "timing" / mode / corner / "sta.tsv"):
            words = line.split("\t")
            if words[:4] == ["sdc", "set_max_delay", "-ignore_clock_latency", "-from"] and words[4].startswith("ports:"):
                bounds[words[4][len("ports:"):]] = float(words[5]) * 1000
            elif words[0] == "slack" and len(words) != 7:
                stop(f"sta.tsv of {mode} at {corner} has an unparsed slack line: {line}")
            elif words[0] == "slack" and words[1] == "max":
                slacks.setdefault((words[6], corner), []).append(float(words[4]) * 1000)
    if not bounds:
        stop(f"sta.tsv of {mode} bounds no port by set_max_delay")
    rows = []
    for port, bound in sorted(bounds.items()):
        entries = []
        for corner in status:
            if (port, corner) not in slacks:
                stop(f"sta.tsv of {mode} at {corner} has no slack from {port}")
            entries.append((mode, corner, min(slacks[(port, corner)]), 0.0, status[corner], ""))
        rows += limit_rows(f"``{port}`` bound of {bound:,g} ps", entries, "ps", "at least", sign=True)
    return rows


def merge_modes(rows):
    """Rows that differ only in their mode become one."""
    merged = []
    for row in rows:
        if merged and merged[-1][0] == row[0] and merged[-1][2:] == row[2:]:
            merged[-1][1] += f", {row[1]}"
        else:
            merged.append(row)
    return merged


def signoff_limits(signoff, run):
    report = load_report(signoff)
    rows = (slack_rows(report, "setup", "setup slack") + slack_rows(report, "output_setup", "output setup slack") +
            slack_rows(report, "hold", "hold slack") + slack_rows(report, "output_hold", "output hold slack") +
            reset_rows(report, signoff) +
            pin_rows(report, "slew", "slew", "ps") + pin_rows(report, "capacitance", "capacitance", "fF") +
            spread_rows(report) + clock_slew_rows(report))

    total, test, mode, corner = power_run(report)
    for parts, item in items(report, "ir", "drop"):
        drop, limit, millivolts = parse(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at .*", item).groups()
        rows.append([f"static drop, {parts[0]}", f"``{mode}``", f"{float(drop):.2f}% ({millivolts} mV) at {corner}",
                     f"at most {float(limit):g}%", item["status"]])
    annotated = items(report, "power", "annotated")[0][1]
    share, least, pins = parse(rf"({NUMBER}) % \(at least ({NUMBER})\), of (\d+) pins", annotated).groups()
    rows.append(["power", f"``{mode}``", f"{total:.1f} mW at {corner} (``{test}``), {float(share):g}% of pins annotated",
                 f"at least {float(least):g}% annotated", report["checks"]["power"]["status"]])

    # Verdict, with every item of a failing check
    failing = [f"{name} ({', '.join(item['name'] for item in check['items'] if item['status'] == 'fail')})"
               for name, check in report["checks"].items() if check.get("status") == "fail"]
    verdict = f"{' and '.join(failing)} {'fails' if len(failing) == 1 else 'fail'}" if failing else "no check fails"
    if report["not_run"]:
        verdict += f", {', '.join(report['not_run'])} not run"
    rows.append(["verdict", "all", verdict, "every check passes", report["verdict"]])

    return (paragraph(f"The figures are those of sign-off {report['version']} for {run}, by corner.",
                      "A row that holds in more than one mode names them all. Each slack is that of",
                      "the worst endpoint at its corner, and the slack on a reset's bound is that of",
                      "the worst path from its port.") +
            f".. table:: Sign-off limits ({run})\n\n" +
            indent(table(["Check", "Mode", "Figure", "Limit", "Result"], merge_modes(rows))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--handoff", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff" / "full")
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "integration")
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)
    note = f".. Generated by scripts/handoff_tables.py for {options.run} (make handoff-tables).\n\n"
    for name, text in (("outline", outline(options.handoff, options.run)),
                       ("pins", pins(options.handoff, options.run)),
                       ("clocks", clocks(options.handoff, options.run)),
                       ("ports", ports(options.handoff, options.signoff, options.run)),
                       ("chains", chains(options.handoff, options.run)),
                       ("power", power(options.signoff, options.run)),
                       ("signoff", signoff_limits(options.signoff, options.run))):
        (options.out / f"{name}.rst").write_text(note + text)
        print(f"handoff_tables: {options.out / name}.rst")


if __name__ == "__main__":
    main()
