#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from figures import Failed
from layout_files import read_lefs

# Units by the first part of their registers' names
UNITS = [
    ("u_ingress", "ingress", 0x1f77b4),
    ("u_fifo", "FIFO", 0x17becf),
    ("u_store", "store", 0xff7f0e),
    ("u_ifft", "IFFT", 0x2ca02c),
    ("u_profile", "profile", 0xd62728),
    ("u_phase", "phase", 0x9467bd),
    ("u_config", "config, report", 0x8c564b),
    ("u_clocks", "clocks", 0xe377c2),
]
OTHER_COLOR = 0xc8c8c8
SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# Scan and clock pins join every unit, so labels do not spread through them.
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK"}
FANOUT_LIMIT = 24
PIN_GROUPS = [
    ("ing_", "ingress", 0x1f77b4),
    ("rpt_", "report", 0x8c564b),
    ("", "clocks, resets, scan", 0x333333),
]

ROTATED = {"W", "E", "FW", "FE"}
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# DEF
def read_def(path):
    design = {"components": [], "pins": [], "straps": [], "channels": [], "nets": []}
    section, net, name = None, None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("END "):
                if section == "NETS" and net is not None:
                    design["nets"].append(net)
                section, net = None, None
                continue
            head = line.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
                continue
            if section is None:
                if head == "UNITS":
                    design["scale"] = float(line.split()[3])
                elif head == "DIEAREA":
                    values = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = values[:4]
            elif section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 line)
                if found:
                    design["components"].append((found.group(1).replace("\\", ""), found.group(2),
                                                 float(found.group(3)), float(found.group(4)), found.group(5)))
            elif section == "PINS":
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    use = re.search(r"\+\s+USE\s+(\w+)", line)
                    shape = None
                    if use and use.group(1) in ("POWER", "GROUND"):
                        name = None
                elif name and "+ LAYER" in line:
                    shape = [float(value) for value in re.findall(r"-?\d+", line.split("LAYER", 1)[1].split(None, 1)[1])]
                elif name and ("PLACED" in line or "FIXED" in line) and shape:
                    x, y = (float(value) for value in re.findall(r"-?\d+", line)[:2])
                    design["pins"].append((name, x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
                    name = None
            elif section == "SPECIALNETS":
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                found = re.search(r"\bM7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                  line)
                if found:
                    width, x1, y1 = (float(value) for value in found.groups()[:3])
                    x2 = x1 if found.group(4) == "*" else float(found.group(4))
                    y2 = y1 if found.group(5) == "*" else float(found.group(5))
                    design["straps"].append((name, width, x1, y1, x2, y2))
            elif section == "BLOCKAGES":
                found = re.search(r"PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    design["channels"].append(tuple(float(value) for value in found.groups()))
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    if net is not None:
                        design["nets"].append(net)
                    net = []
                    reading = True
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                if net is None or not reading:
                    continue
                text = stripped.split(" + ", 1)[0] if not stripped.startswith("+") else ""
                net.extend((instance.replace("\\", ""), pin) for instance, pin in PAIR.findall(text))
                if "+" in stripped:
                    reading = False
    if "scale" not in design or "die" not in design or not design["components"]:
        raise Failed(f"{path} has no UNITS, DIEAREA or placed components")
    return design


# UNITS OF THE CELLS
def unit_of(name):
    first = name.split(".", 1)[0]
    return first if any(first == prefix for prefix, _, _ in UNITS) else None


def label_cells(cells, nets):
    # Cells that synthesis left without a unit's name take the unit that most
    # of their neighbours on small nets belong to.
    labels = {name: unit_of(name) for name in cells}
    neighbours = defaultdict(list)
    for pins in nets:
        members = [instance for instance, pin in pins if instance in cells and pin not in SKIPPED_PINS]
        if 1 < len(members) <= FANOUT_LIMIT:
            for member in members:
                neighbours[member].append(members)
    for _ in range(30):
        changed = {}
        for name, label in labels.items():
            if label is not None:
                continue
            votes = Counter(labels[other] for members in neighbours[name] for other in members
                            if other != name and labels[other] is not None)
            if votes:
                changed[name] = max(sorted(votes), key=lambda unit: votes[unit])
        if not changed:
            break
        labels.update(changed)
    return labels


# PICTURE
def box_of(x, y, orient, master, scale):
    width, height = master["width"] * scale, master["height"] * scale
    if orient in ROTATED:
        width, height = height, width
    return db.Box(int(x), int(y), int(x + width), int(y + height))


def draw(design, masters, out, width):
    scale = design["scale"]
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    x1, y1, x2, y2 = design["die"]
    micron = scale

    # Cells by unit
    cells, macros = {}, []
    for name, master_name, x, y, orient in design["components"]:
        master = masters.get(master_name)
        if master is None:
            raise Failed(f"no LEF gives the size of {master_name}")
        if "BLOCK" in master["class"]:
            macros.append(box_of(x, y, orient, master, scale))
        elif not SKIPPED_MASTERS.match(master_name):
            cells[name] = box_of(x, y, orient, master, scale)
    labels = label_cells(cells, design["nets"])
    regions = defaultdict(db.Region)
    for name, box in cells.items():
        regions[labels[name]].insert(box)
    grow = int(0.25 * micron)
    for unit, region in regions.items():
        top.shapes(layer(("unit", unit))).insert(region.sized(grow).merged().sized(-grow // 2))

    # Channels, macros, straps and the die
    for channel in design["channels"]:
        top.shapes(layer("channel")).insert(db.Box(*(int(value) for value in channel)))
    for box in macros:
        top.shapes(layer("macro")).insert(box)
    for net, strap_width, sx1, sy1, sx2, sy2 in design["straps"]:
        half = strap_width / 2
        top.shapes(layer(("strap", net))).insert(db.Box(int(sx1 - half), int(sy1), int(sx2 + half), int(sy2)))
        for end in (min(sy1, sy2) - 2 * micron, max(sy1, sy2)):
            top.shapes(layer(("feed", net))).insert(db.Box(int(sx1 - half), int(end), int(sx2 + half),
                                                           int(end + 2 * micron)))
    top.shapes(layer("die")).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))

    # Pins as marks outside their edge
    depth = 4 * micron
    counts = Counter()
    for name, px1, py1, px2, py2 in design["pins"]:
        group = next(index for index, (prefix, _, _) in enumerate(PIN_GROUPS) if name.startswith(prefix))
        counts[group] += 1
        if px1 <= x1:
            mark = db.Box(int(x1 - depth), int(py1 - 0.15 * micron), int(x1), int(py2 + 0.15 * micron))
        elif px2 >= x2:
            mark = db.Box(int(x2), int(py1 - 0.15 * micron), int(x2 + depth), int(py2 + 0.15 * micron))
        elif py1 <= y1:
            mark = db.Box(int(px1 - 0.15 * micron), int(y1 - depth), int(px2 + 0.15 * micron), int(y1))
        else:
            mark = db.Box(int(px1 - 0.15 * micron), int(y2), int(px2 + 0.15 * micron), int(y2 + depth))
        top.shapes(layer(("pin", group))).insert(mark)

    # Labels and legend
    texts = layer("text")

    def text(words, x, y, right=False):
        label = db.Text(words, db.Trans(db.Point(int(x), int(y))))
        if right:
            label.halign = db.HAlign.HAlignRight
        top.shapes(texts).insert(label)

    named = {index: f"{label}, {counts[index]} pins" for index, (_, label, _) in enumerate(PIN_GROUPS)}
    text(f"west: {named[0]}", x1 - 8 * micron, y2 + 4 * micron)
    text(f"east: {named[1]}", x2 + 8 * micron, y2 + 4 * micron, right=True)
    text(f"south: {named[2]}", x1, y1 - 11 * micron)
    text("M7 straps, VDD red and VSS grey, fed at both ends", x2, y1 - 11 * micron, right=True)
    legend_y = y1 - 24 * micron
    step = (x2 - x1) / 5
    entries = [(("unit", prefix), label) for prefix, label, _ in UNITS]
    entries += [(("unit", None), "other"), ("macro", "SRAM macro")]
    for index, (key, label) in enumerate(entries):
        lx = x1 + (index % 5) * step
        ly = legend_y - (index // 5) * 9 * micron
        top.shapes(layer(key)).insert(db.Box(int(lx), int(ly), int(lx + 5 * micron), int(ly + 5 * micron)))
        text(label, lx + 7 * micron, ly)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(4.0))
    index = view.show_layout(layout, False)

    def style(key, fill, frame, dither, line=1, transparent=False):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    view.clear_layers()
    for prefix, _, color in UNITS:
        if ("unit", prefix) in layers:
            style(("unit", prefix), color, color, 0)
    if ("unit", None) in layers:
        style(("unit", None), OTHER_COLOR, OTHER_COLOR, 0)
    style("channel", 0x000000, 0x606060, 9)
    for net, color in (("VDD", 0xd03030), ("VSS", 0x606060)):
        if ("strap", net) in layers:
            style(("strap", net), color, color, 0, line=0, transparent=True)
            style(("feed", net), color, color, 0)
    style("macro", 0xffffff, 0x000000, 1, line=2)
    for group, (_, _, color) in enumerate(PIN_GROUPS):
        if ("pin", group) in layers:
            style(("pin", group), color, color, 0)
    style("die", 0x000000, 0x000000, 1, line=2)
    style("text", 0xffffff, 0xffffff, 1, line=0)

    view.max_hier()
    left, bottom = x1 - 10 * micron, legend_y - 12 * micron
    right, upper = x2 + 10 * micron, y2 + 12 * micron
    view.zoom_box(db.DBox(left / micron, bottom / micron, right / micron, upper / micron))
    height = int(round(width * (upper - bottom) / (right - left)))
    view.save_image(out, width, height)
    return labels, counts


def main():
    parser = argparse.ArgumentParser(description="Draw the placement by unit, with macros, channels, M7 straps and pins.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    try:
        masters, _, _ = read_lefs(args.lefs)
        design = read_def(args.def_file)
        labels, counts = draw(design, masters, args.out, args.width)
    except (OSError, Failed) as error:
        print(f"layout_picture: {error}")
        return 1
    shares = Counter(labels.values())
    print(f"{len(labels)} cells: " + ", ".join(f"{unit or 'other'} {count}" for unit, count in sorted(
        shares.items(), key=lambda item: -item[1])))
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
