#!/usr/bin/env python3
# ------------------------------------------------------------------------
# handoff_lef.py    Abstract LEF with pin access and supply pins
# ------------------------------------------------------------------------

# Usage: handoff_lef.py RAW_LEF LAYOUT_TSV OUT_LEF
# write_abstract_lef -bloat_occupied_layers covers each metal layer with a
# single obstruction, the pins included. The metal obstructions are rebuilt
# here from the outline, less a channel around each pin (its shape grown by
# the layer's spacing), and the supply pins are written from the M7 shapes
# of the database. The raw abstract's own supply pins, which this
# OpenROAD writes, are taken out first, so that each is declared once.

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TECH_LEF = ROOT / "build" / "kit" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def spacing(tech):
    found = {}
    for layer, body in re.findall(r"^LAYER (M\d)\s*\n(.*?)^END \1", tech, re.S | re.M):
        value = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        if value:
            found[layer] = float(value.group(1))
    missing = [layer for layer in METALS if layer not in found]
    if missing:
        stop(f"no spacing for {missing} in {TECH_LEF}")
    return found


def cover(width, height, holes, along_y):
    """Rectangles covering the outline less the holes, in bands across one axis."""
    if along_y:
        flipped = cover(height, width, [(y0, x0, y1, x1) for x0, y0, x1, y1 in holes], False)
        return [(y0, x0, y1, x1) for x0, y0, x1, y1 in flipped]
    cuts = sorted({0.0, width} | {min(max(value, 0.0), width) for hole in holes for value in (hole[0], hole[2])})
    bands = []
    for x0, x1 in zip(cuts, cuts[1:]):
        if x1 - x0 < 1e-9:
            continue
        spans = sorted((max(hole[1], 0.0), min(hole[3], height)) for hole in holes
                       if hole[0] <= x0 + 1e-9 and hole[2] >= x1 - 1e-9)
        free, at = [], 0.0
        for y0, y1 in spans:
            if y0 > at + 1e-9:
                free.append((at, y0))
            at = max(at, y1)
        if at < height - 1e-9:
            free.append((at, height))
        if bands and bands[-1][2] == free and abs(bands[-1][1] - x0) < 1e-9:
            bands[-1][1] = x1
        else:
            bands.append([x0, x1, free])
    return [(x0, y0, x1, y1) for x0, x1, free in bands for y0, y1 in free]


def main():
    if len(sys.argv) != 4:
        stop("usage: handoff_lef.py RAW_LEF LAYOUT_TSV OUT_LEF")
    raw_path, layout_path, out_path = sys.argv[1:]
    try:
        raw = Path(raw_path).read_text()
        layout = Path(layout_path).read_text().splitlines()
        gaps = spacing(TECH_LEF.read_text())
    except OSError as error:
        stop(str(error))

    die, pins, supplies = None, {}, {}
    for line in layout:
        words = line.split("\t")
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
        elif words[0] == "pin":
            box = [float(value) for value in words[5:9]]
            if words[3] in ("POWER", "GROUND"):
                supplies.setdefault((words[1], words[3]), []).append((words[4], box))
            else:
                pins.setdefault(words[4], []).append(box)
    if die is None or die[0] != 0 or die[1] != 0:
        stop("the outline must start at the origin")
    if sorted(net for net, _ in supplies) != ["VDD", "VSS"]:
        stop(f"supply pins of VDD and VSS expected, found {sorted(supplies)}")
    width, height = die[2], die[3]

    # Obstructions per metal layer
    obstructions = []
    for layer in METALS:
        gap = gaps[layer]
        holes = [(box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap) for box in pins.get(layer, [])]
        holes += [(box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap)
                  for shapes in supplies.values() for shape_layer, box in shapes if shape_layer == layer]
        by_x, by_y = cover(width, height, holes, False), cover(width, height, holes, True)
        rects = by_x if len(by_x) <= len(by_y) else by_y
        obstructions.append(f"    LAYER {layer} ;")
        obstructions += [f"     RECT  {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in rects]

    # The raw abstract's supply pins give way to the database's.
    raw = re.sub(r"^  PIN (VDD|VSS)\n.*?^  END \1\n", "", raw, flags=re.S | re.M)

    # Other obstructions of the raw abstract are kept, the metals replaced.
    found = re.search(r"^  OBS\n(.*?)^  END\n", raw, re.S | re.M)
    if not found:
        stop(f"no OBS in {raw_path}")
    kept, layer = [], None
    for line in found.group(1).splitlines():
        named = re.match(r"\s*LAYER (\S+) ;", line)
        if named:
            layer = named.group(1)
        if layer not in METALS:
            kept.append(line)

    supply_text = []
    for (net, use), shapes in sorted(supplies.items()):
        supply_text += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for shape_layer in sorted({shape_layer for shape_layer, _ in shapes}):
            supply_text.append(f"      LAYER {shape_layer} ;")
            supply_text += [f"        RECT  {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} ;"
                            for layer_name, box in shapes if layer_name == shape_layer]
        supply_text += ["    END", f"  END {net}"]

    text = raw[:found.start()] + "\n".join(supply_text) + "\n  OBS\n" + \
        "\n".join(kept + obstructions) + "\n  END\n" + raw[found.end():]
    header = ("# naseberry_liq.lef    Abstract of the Naseberry-LIQ block\n"
              "# Generated by make handoff (scripts/handoff_layout.tcl, scripts/handoff_lef.py)\n"
              "# from the final layout.\n")
    Path(out_path).write_text(header + text)
    count = sum(line.lstrip().startswith("RECT") for line in obstructions)
    print(f"handoff_lef: {out_path}: {sum(len(boxes) for boxes in pins.values())} signal pins, "
          f"{sum(len(shapes) for shapes in supplies.values())} supply shapes, {count} metal obstructions")


if __name__ == "__main__":
    main()
