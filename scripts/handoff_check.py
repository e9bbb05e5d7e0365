#!/usr/bin/env python3
# ------------------------------------------------------------------------
# handoff_check.py    Abstracts held against the block they stand for
# ------------------------------------------------------------------------

# Usage: handoff_check.py [--handoff DIR] lef LEF
#        handoff_check.py [--handoff DIR] [--models DIR] [--table TSV] lib CORNER...
#        handoff_check.py --write-bad-lef OUT LEF
#        handoff_check.py --write-bad-lib OUT LIB
# Any finding, or an input that can't be read, fails the run.

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOLERANCE_PS = 5.0
REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
BAD_PORT = "link_rx_flit[0]"

findings = []


def fail(message):
    findings.append(message)


def stop(message):
    print(f"FAIL {message}")
    print("handoff_check: 1 findings")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(str(error))


# ------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------

def rect(values):
    return tuple(round(float(value), 4) for value in values)


def parse_lef(text):
    """Pins as {name: (use, [(layer, rect)])}, obstructions, size and layers."""
    pins, obstructions, layers = {}, [], set()
    size = None
    section, name, use, layer = None, None, "SIGNAL", None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, name, use = "pin", words[1], "SIGNAL"
            if name in pins:
                fail(f"pin {name} is declared more than once")
            pins[name] = (use, [])
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "USE" and section == "pin":
            use = words[1]
            pins[name] = (use, pins[name][1])
        elif words[0] == "LAYER":
            layer = words[1]
            layers.add(layer)
        elif words[0] == "RECT":
            shape = (layer, rect(words[-4:]))
            if section == "pin":
                pins[name][1].append(shape)
            elif section == "obs":
                obstructions.append(shape)
        elif words[0] == "POLYGON":
            stop(f"polygon on {layer} can't be checked")
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == name:
            section = None
        elif words[0] == "END" and section == "obs":
            section = None
    return pins, obstructions, size, layers


def read_layout(path):
    facts = {"pin": {}, "strap": {}, "die": None}
    for line in read(path).splitlines():
        words = line.split("\t")
        if words[0] == "die":
            facts["die"] = rect(words[1:5])
        elif words[0] == "pin" and words[3] not in ("POWER", "GROUND"):
            facts["pin"].setdefault(words[1], []).append((words[4], rect(words[5:9])))
        elif words[0] == "strap" and words[2] == "M7":
            facts["strap"].setdefault(words[1], []).append(("M7", rect(words[3:7])))
    if not facts["die"] or not facts["pin"] or set(facts["strap"]) != {"VDD", "VSS"}:
        stop(f"{path} lacks the die, the pins or the M7 straps")
    return facts


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2] and
            first[1] < second[3] and second[1] < first[3])


def check_lef(lef_path, handoff):
    pins, obstructions, size, layers = parse_lef(read(lef_path))
    facts = read_layout(handoff / "work" / "layout.tsv")
    die = facts["die"]

    width, height = round(die[2] - die[0], 4), round(die[3] - die[1], 4)
    if size is None or abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        fail(f"size {size} differs from the die {width} x {height}")
    for layer in sorted(layers & REMOVED_LAYERS):
        fail(f"layer {layer} is named, and the stack ends at M7")

    # Signal pins: name, layer and rectangle
    for name, shapes in sorted(facts["pin"].items()):
        if name not in pins:
            fail(f"pin {name} of the database is missing")
            continue
        if sorted(pins[name][1]) != sorted(shapes):
            fail(f"pin {name} is {sorted(pins[name][1])} in the LEF, {sorted(shapes)} in the database")
    for name, (use, _) in sorted(pins.items()):
        if name not in facts["pin"] and use not in ("POWER", "GROUND"):
            fail(f"pin {name} is not in the database")

    # Access: no obstruction on a pin's own layer may touch its shape.
    blocked = {}
    for layer, box in obstructions:
        blocked.setdefault(layer, []).append(box)
    for name, (use, shapes) in sorted(pins.items()):
        for layer, box in shapes:
            if any(overlaps(box, other) for other in blocked.get(layer, [])):
                fail(f"pin {name} on {layer} is covered by an obstruction")

    # Pins of different ports never touch.
    by_layer = {}
    for name, (use, shapes) in pins.items():
        for layer, box in shapes:
            by_layer.setdefault(layer, []).append((box, name))
    for layer, shapes in by_layer.items():
        shapes.sort()
        for index, (box, name) in enumerate(shapes):
            for other, other_name in shapes[index + 1:]:
                if other[0] >= box[2]:
                    break
                if other_name != name and overlaps(box, other):
                    fail(f"pin {name} overlaps pin {other_name} on {layer}")

    # Supply pins are the M7 straps, and every feed point lies on one.
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins or pins[net][0] != use:
            fail(f"supply pin {net} with USE {use} is missing")
            continue
        if sorted(pins[net][1]) != sorted(facts["strap"][net]):
            fail(f"supply pin {net} has {len(pins[net][1])} shapes, the database "
                 f"{len(facts['strap'][net])} M7 straps")
    power = tomllib.loads(read(ROOT / "signoff" / "naseberry_liq.power.toml"))["power"]["sources"]
    for net, points in power.items():
        shapes = pins.get(net, ("", []))[1]
        for layer, x, y in points:
            if not any(shape_layer == layer and box[0] <= x - die[0] <= box[2] and box[1] <= y - die[1] <= box[3]
                       for shape_layer, box in shapes):
                fail(f"feed point {net} ({x}, {y}) on {layer} lies on no {net} pin")
    print(f"handoff_check: {lef_path}: {len(facts['pin'])} signal pins, "
          f"{sum(len(points) for points in power.values())} feed points, {len(obstructions)} obstructions")


def write_bad_lef(out, lef):
    text = read(lef)
    pattern = re.compile(r"(PIN " + re.escape(BAD_PORT) + r"\n.*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", re.S)
    found = pattern.search(text)
    if not found:
        stop(f"pin {BAD_PORT} not found in {lef}")
    x0, y0, x1, y1 = (float(value) for value in found.group(2, 3, 4, 5))
    moved = f"{found.group(1)}{x0:.3f} {y0 + 0.5:.3f} {x1:.3f} {y1 + 0.5:.3f}"
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text[:found.start()] + moved + text[found.end():])
    print(f"handoff_check: wrote {out} with {BAD_PORT} moved 0.5 um")


# ------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------

def read_ports(path):
    ports, references = {}, {}
    for line in read(path).splitlines()[1:]:
        kind, name, direction, setup, hold = line.split("\t")
        if kind == "reference":
            references[name] = (float(setup), float(hold))
        else:
            ports[name] = (direction, None if setup == "-" else float(setup),
                           None if hold == "-" else float(hold))
    return ports, references


def lib_ports(text):
    """Direction of every bit, and the buses with their ranges."""
    bits, buses = {}, {}
    types = {name: (int(start), int(end)) for name, start, end in re.findall(
        r'type \("?(\w+)"?\) \{.*?bit_from : (\d+);\s*bit_to : (\d+);', text, re.S)}
    for name, direction in re.findall(r'\bpin\("?([\w\[\]]+)"?\) \{\s*direction : (\w+);', text):
        bits[name] = direction
    for name, kind in re.findall(r'\bbus\("?(\w+)"?\) \{\s*bus_type : "?(\w+)"?;', text):
        buses[name] = types[kind]
    return bits, buses


def write_wrapper(lib_text, path):
    bits, buses = lib_ports(lib_text)
    if not bits:
        stop("the model has no pins")
    names, declarations = [], []
    for name, direction in bits.items():
        base = name.split("[")[0]
        if base in buses:
            if base not in names:
                start, end = buses[base]
                names.append(base)
                declarations.append(f"  {direction} [{start}:{end}] {base};")
        else:
            names.append(name)
            declarations.append(f"  {direction} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    Path(path).write_text(
        f"module naseberry_liq_wrapper ({', '.join(names)});\n" + "\n".join(declarations) +
        f"\n  naseberry_liq block (\n{connections}\n  );\nendmodule\n")


def model_sdc(written, references, path):
    """The block's constraints for the model: reference arrivals folded into
    the port delays, no derate and no uncertainty, as the block was timed.
    Returns the ports that are left out of the comparison."""
    commands = []
    current = ""
    for line in read(written).splitlines():
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        commands.append(re.sub(r"\s+", " ", current + line).strip())
        current = ""

    # Paths under -ignore_clock_latency don't see the reference arrival in
    # the block, and a port held by case analysis has no timing.
    unlatched, constant = set(), set()
    for command in commands:
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
            found = re.search(r"-from \[get_ports \{([^}]+)\}\]", command)
            if found:
                unlatched.update(found.group(1).split())
        elif command.startswith("set_case_analysis"):
            constant.update(re.findall(r"\[get_ports \{([^}]+)\}\]", command))

    lines = []
    for command in commands:
        words = command.split()
        if not words or words[0].startswith("#") or words[0] in (
                "current_design", "set_timing_derate", "set_clock_uncertainty", "set_driving_cell"):
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            found = re.match(r"(set_\w+_delay) ([-\d.]+) -clock \[get_clocks \{(\w+)\}\](.*?) "
                             r"-reference_pin \[get_pins \{[^}]*\}\] \[get_ports \{([^}]+)\}\]$", command)
            if found:
                kind, value, clock, flags, port = found.groups()
                if clock not in references:
                    stop(f"no reference arrival for {clock}")
                late, early = references[clock]
                sides = [side for side in ("-min", "-max") if side in flags.split()] or ["-min", "-max"]
                flags = " ".join(flag for flag in flags.split() if flag not in ("-min", "-max"))
                for side in sides:
                    # A launch counts from the late arrival at setup and the
                    # early one at hold; a capture the other way round.
                    if port in unlatched:
                        shift = 0.0
                    elif kind == "set_input_delay":
                        shift = late if side == "-max" else early
                    else:
                        shift = -early if side == "-max" else -late
                    lines.append(f"{kind} {float(value) + shift:.4f} -clock [get_clocks {{{clock}}}] {side} "
                                 f"{flags} [get_ports {{{port}}}]")
                continue
        if "get_pins" in command or "get_cells" in command:
            stop(f"can't carry to the model: {command[:120]}")
        lines.append(command)
    Path(path).write_text("\n".join(lines) + "\n")
    return unlatched | constant


def unread_inputs():
    """Inputs that the sign-off configuration allows to be unread: the block
    times them against nothing, and the model has no arc for them."""
    config = tomllib.loads(read(ROOT / "signoff" / "naseberry_liq.toml"))
    return {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])}


def port_group(name):
    base = name.split("[")[0]
    for prefix in ("link_rx", "link_tx", "mesh_rx", "mesh_tx", "ras", "reg", "scan"):
        if base.startswith(prefix):
            return prefix
    return base


def check_lib(corners, handoff, models, table):
    rows = []
    for corner in corners:
        lib = models / f"naseberry_liq_{corner}.lib"
        block_file = handoff / "work" / f"ports_{corner}.tsv"
        written = handoff / "work" / f"model_func_{corner}.sdc"
        lib_text = read(lib)
        block, references = read_ports(block_file)
        if not block or set(references) != {"clk", "reg_clk"}:
            stop(f"{block_file} lacks ports or reference arrivals")

        scratch = models / "check"
        scratch.mkdir(parents=True, exist_ok=True)
        wrapper = scratch / f"wrapper_{corner}.v"
        sdc = scratch / f"model_{corner}.sdc"
        measured = scratch / f"model_ports_{corner}.tsv"
        write_wrapper(lib_text, wrapper)
        unjudged = model_sdc(written, references, sdc) | unread_inputs()
        measured.unlink(missing_ok=True)
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "handoff_model.tcl")],
                                env={"PATH": "/usr/local/bin:/usr/bin:/bin", "MODEL_LIB": str(lib),
                                     "MODEL_VERILOG": str(wrapper), "MODEL_SDC": str(sdc),
                                     "MODEL_PORTS": str(measured)},
                                capture_output=True, text=True)
        (scratch / f"model_{corner}.log").write_text(result.stdout + result.stderr)
        if result.returncode or not measured.exists():
            stop(f"sta could not time the {corner} model, see {scratch}/model_{corner}.log")
        model, _ = read_ports(measured)

        # Worst figure and largest difference by port group and check.
        # Inputs compare slacks, outputs the latest and earliest arrival.
        summary = {}
        for name, (direction, block_first, block_second) in sorted(block.items()):
            if name not in model:
                fail(f"{corner} {name} is a port of the block and not of the model")
                continue
            if direction == "input":
                checks = (("setup slack", min, block_first, model[name][1]),
                          ("hold slack", min, block_second, model[name][2]))
            else:
                checks = (("latest output", max, block_first, model[name][1]),
                          ("earliest output", min, block_second, model[name][2]))
            for check, worst, block_value, model_value in checks:
                if block_value is None and model_value is None:
                    continue
                if (block_value is None) != (model_value is None) and name not in unjudged:
                    fail(f"{corner} {name} {check}: timed in "
                         f"{'the model' if block_value is None else 'the block'} alone")
                    continue
                if block_value is None or model_value is None:
                    continue
                difference = model_value - block_value
                # The model's clock-to-output is its latest, so the earliest
                # output is shown and not judged. Neither are the resets,
                # whose bound ignores clock latency, a constant port, nor an
                # unread one.
                judged = check != "earliest output" and name not in unjudged
                kind = check if judged or check == "earliest output" else f"{check} (not judged)"
                entry = summary.setdefault((port_group(name), kind), [0, block_value, model_value, 0.0, name])
                entry[0] += 1
                entry[1] = worst(entry[1], block_value)
                entry[2] = worst(entry[2], model_value)
                if abs(difference) > abs(entry[3]):
                    entry[3], entry[4] = difference, name
                if judged and abs(difference) > TOLERANCE_PS:
                    fail(f"{corner} {name} {check}: {model_value:.1f} ps in the model, "
                         f"{block_value:.1f} ps in the block")
        for (group, kind), (count, block_worst, model_worst, difference, name) in sorted(summary.items()):
            rows.append([corner, group, kind, str(count), f"{block_worst:.1f}", f"{model_worst:.1f}",
                         f"{difference:+.1f}", name])
        print(f"handoff_check: {lib.name}: {len(block)} ports compared")

    if table:
        header = ["corner", "ports", "check", "count", "block_worst_ps", "model_worst_ps",
                  "largest_difference_ps", "at"]
        table.write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
        print(f"handoff_check: table written to {table}")


def write_bad_lib(out, lib):
    text = read(lib)
    # Both edges move, since the later of the two sets the port's slack
    pattern = re.compile(r'(pin\("' + re.escape(BAD_PORT) + r'"\) \{.*?timing_type : setup_rising;\s*'
                         r'rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)("\);\s*\}\s*'
                         r'fall_constraint\(scalar\) \{\s*values\(")([-\d.]+)', re.S)
    found = pattern.search(text)
    if not found:
        stop(f"no setup values for {BAD_PORT} in {lib}")
    changed = (f"{found.group(1)}{float(found.group(2)) + 20.0:.5f}"
               f"{found.group(3)}{float(found.group(4)) + 20.0:.5f}")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text[:found.start()] + changed + text[found.end():])
    print(f"handoff_check: wrote {out} with the setup of {BAD_PORT} 20 ps later on both edges")


# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--models", type=Path)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--write-bad-lef", nargs=2, metavar=("OUT", "LEF"))
    parser.add_argument("--write-bad-lib", nargs=2, metavar=("OUT", "LIB"))
    parser.add_argument("what", nargs="?", choices=["lef", "lib"])
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()

    if options.write_bad_lef:
        return write_bad_lef(*options.write_bad_lef)
    if options.write_bad_lib:
        return write_bad_lib(*options.write_bad_lib)
    if options.what == "lef" and len(options.names) == 1:
        check_lef(options.names[0], options.handoff)
    elif options.what == "lib" and options.names and set(options.names) <= {"SS", "TT", "FF"}:
        check_lib(options.names, options.handoff, options.models or options.handoff, options.table)
    else:
        stop("usage: handoff_check.py lef LEF | lib CORNER...")

    if findings:
        for finding in findings[:50]:
            print(f"FAIL {finding}")
        print(f"handoff_check: {len(findings)} findings")
        sys.exit(1)
    print("handoff_check: PASS")


if __name__ == "__main__":
    main()
