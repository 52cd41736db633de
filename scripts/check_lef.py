#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from figures import Failed, report

TOP_LAYER = "M7"
REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
SUPPLY_USES = ("POWER", "GROUND")
CORE_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

# Required edge of each port, first match wins
SIDES = [
    ("ing_*", "west"),
    ("rpt_*", "east"),
    ("core_clk", "south"),
    ("fe_clk", "south"),
    ("core_rst_n", "south"),
    ("fe_rst_n", "south"),
    ("scan_*", "south"),
]


# TECHNOLOGY
def read_stack(path):
    # Layer names in the order of the technology LEF, bottom first
    with open(path) as handle:
        text = handle.read()
    stack = [(name, kind) for name, kind in
             re.findall(r"^LAYER\s+(\S+)\s*$\s*TYPE\s+(\w+)\s*;", text, re.M)]
    names = [name for name, _ in stack]
    if TOP_LAYER not in names:
        raise Failed(f"{path} defines no layer {TOP_LAYER}")
    return names, dict(stack)


# ABSTRACT
def read_abstract(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise Failed(f"{path} has no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Failed(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes_of(pin_body)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes_of(obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes_of(text):
    # (layer, x1, y1, x2, y2) of every RECT, under the LAYER statement before it
    shapes, layer = [], None
    for statement in text.split(";"):
        words = statement.split()
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        elif "RECT" in words:
            x1, y1, x2, y2 = (float(word) for word in words[-4:])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif "POLYGON" in words:
            values = [float(word) for word in words[words.index("POLYGON") + 1:]]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


# NETLIST
def read_ports(path, module):
    # Port bits of the module, from its declarations up to the first instance
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise Failed(f"{path} has no module {module}")
    ports = []
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                   found.group(1), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.append(name)
    if not ports:
        raise Failed(f"{path}: module {module} has no ports")
    return ports


def read_core(path):
    # The core is the box of the placement rows
    rows, scale = [], None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    if not scale or len(rows) < 2:
        raise Failed(f"{path} has no UNITS or too few ROW lines")
    heights = sorted({y for _, y, _ in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(x for x, _, _ in rows) / scale, heights[0] / scale,
            max(end for _, _, end in rows) / scale, (heights[-1] + pitch) / scale)


# GEOMETRY
def covered_area(rects, box):
    # Area of the union of rectangles inside the box, on a grid of their edges
    x1, y1, x2, y2 = box
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rects]
    clipped = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        length, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                length += upper - bottom
                top = upper
            elif upper > top:
                length += upper - top
                top = upper
        area += length * (right - left)
    return area


def side_of(shapes, width, height, tolerance):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        touching = []
        if x1 <= tolerance:
            touching.append("west")
        if x2 >= width - tolerance:
            touching.append("east")
        if y1 <= tolerance:
            touching.append("south")
        if y2 >= height - tolerance:
            touching.append("north")
        sides.add(tuple(touching))
    return sides


def required_side(port):
    for pattern, side in SIDES:
        if fnmatch.fnmatchcase(port, pattern):
            return side
    return None


def check(args):
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    stack, kinds = read_stack(args.tech)
    top = stack.index(TOP_LAYER)
    (width, height), pins, obstructions = read_abstract(args.lef, args.macro)
    ports = read_ports(args.netlist, args.macro)
    if not pins:
        raise Failed(f"{args.lef}: macro {args.macro} has no pins")

    # LAYERS
    used = {}
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            used.setdefault(shape[0], f"pin {name}")
    for shape in obstructions:
        used.setdefault(shape[0], "OBS")
    bad = []
    for layer, where in sorted(used.items(), key=lambda item: str(item[0])):
        if layer is None:
            bad.append(f"a RECT without LAYER in {where}")
        elif layer in REMOVED:
            bad.append(f"{layer} in {where}")
        elif layer not in kinds:
            bad.append(f"{layer} in {where}, which {args.tech} does not define")
        elif kinds[layer] in ("ROUTING", "CUT") and stack.index(layer) > top:
            bad.append(f"{layer} in {where}, above {TOP_LAYER}")
    judge("layers", not bad,
          "; ".join(bad) if bad else f"{len(used)} layers used, none above {TOP_LAYER}")

    # PINS
    missing = [port for port in ports if port not in pins]
    judge("pins", not missing,
          f"{len(missing)} of {len(ports)} ports have no pin: {', '.join(missing[:8])}" if missing
          else f"every one of {len(ports)} ports has a pin")

    extra = [name for name, pin in pins.items() if name not in ports and pin["use"] not in SUPPLY_USES]
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in SUPPLY_USES)
    judge("no extra pins", not extra,
          f"{len(extra)} signal pins are no port of the netlist: {', '.join(sorted(extra)[:8])}" if extra
          else f"supply pins {', '.join(supplies) or 'none'}, no other pin outside the netlist")

    wrong, counts = [], {}
    for port in ports:
        if port not in pins:
            continue
        want = required_side(port)
        shapes = [shape for shape in pins[port]["shapes"]]
        sides = side_of(shapes, width, height, args.tolerance)
        if want is None:
            wrong.append(f"{port} has no required side")
        elif not shapes or any(want not in touching for touching in sides):
            found = "/".join(sorted({side for touching in sides for side in touching})) or "inside"
            wrong.append(f"{port} on {found}, wanted {want}")
        else:
            counts[want] = counts.get(want, 0) + 1
    judge("sides", not wrong,
          f"{len(wrong)} pins off their side: {', '.join(wrong[:8])}" if wrong
          else ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))

    # OBSTRUCTIONS
    core = tuple(args.core) if args.core else read_core(args.def_file) if args.def_file else (0, 0, width, height)
    area = (core[2] - core[0]) * (core[3] - core[1])
    short = []
    for layer in CORE_LAYERS:
        rects = [shape[1:] for shape in obstructions if shape[0] == layer]
        share = covered_area(rects, core) / area if area > 0 else 0.0
        if share < 1.0 - 1e-9:
            short.append(f"{layer} {100 * share:.1f}%")
    judge("obstructions", not short,
          f"core ({core[0]:g}, {core[1]:g}) to ({core[2]:g}, {core[3]:g}) not covered on {', '.join(short)}" if short
          else f"M1 to M7 cover the core ({core[0]:g}, {core[1]:g}) to ({core[2]:g}, {core[3]:g})")
    return results


def main():
    parser = argparse.ArgumentParser(description="Check a block's LEF abstract against its netlist and pin plan.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog with the block's module")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer order")
    parser.add_argument("--macro", default="prs_engine")
    parser.add_argument("--def", dest="def_file", help="DEF whose rows give the core")
    parser.add_argument("--core", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"), help="core box in um")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um from the edge that counts as on it")
    args = parser.parse_args()
    try:
        results = check(args)
    except (OSError, ValueError, IndexError, Failed) as error:
        print(f"FAIL  check_lef could not run: {error}")
        return 1
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
