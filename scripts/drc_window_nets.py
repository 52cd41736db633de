#!/usr/bin/env python3
"""List which nets of a metal-only change lie in the windows that sign-off's
DRC judged.

Sign-off runs its DRC deck on a sample of the die's windows, each clipped into
a GDS of its own in the check's folder. This script takes each window's box
(from the extents of its metals in its GDS, read with KLayout's Python module,
or a text file of boxes), reads the wiring of the changed nets from the routed DEF, and
reports for each changed net the windows that a wire segment, via or patch of
it overlaps. It fails when it finds no window, when a changed net is missing
from the DEF or has no wiring, or when a routing statement cannot be read.
"""
import argparse
import glob
import os
import re
import sys

from figures import Failed

ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# GDS layers of the seven-layer stack's metals, by preferred direction
HORIZONTAL = (20, 40, 60)  # M2, M4, M6
VERTICAL = (30, 50, 70)  # M3, M5, M7


def window_boxes(folder):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or 0))
    if not paths:
        raise Failed(f"{folder} holds no window*.gds")
    try:
        import klayout.db as db
    except ImportError as error:
        raise Failed(f"reading the windows needs KLayout's Python module ({error}); run with $PYTHON_EXE")
    boxes = []
    for path in paths:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise Failed(f"{path} cannot be read ({str(error).splitlines()[0]})")
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failed(f"{path} has {len(tops)} top cells")
        # The clip keeps whole every shape that crosses the window, so a
        # horizontal wire reaches past it in x and a vertical one in y. The
        # window's x range is therefore the hull of the vertical metals'
        # extents, and its y range that of the horizontal metals'.
        hull = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != 0 or info.layer not in HORIZONTAL + VERTICAL:
                continue
            region = db.Region(tops[0].begin_shapes_rec(index))
            if region.is_empty():
                continue
            extent = region.bbox().to_dtype(layout.dbu)
            low, high = (extent.left, extent.right) if info.layer in VERTICAL else (extent.bottom, extent.top)
            axis = "x" if info.layer in VERTICAL else "y"
            old = hull.get(axis, (low, high))
            hull[axis] = (min(old[0], low), max(old[1], high))
        if "x" not in hull or "y" not in hull:
            raise Failed(f"{path} holds no {'vertical' if 'x' not in hull else 'horizontal'} metal to bound its window")
        window = db.DBox(hull["x"][0], hull["y"][0], hull["x"][1], hull["y"][1])
        name = os.path.splitext(os.path.basename(path))[0]
        boxes.append((name, window.left, window.bottom, window.right, window.top))
    return boxes


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                name, x0, y0, x1, y1 = words[0], *map(float, words[1:5])
            except ValueError:
                raise Failed(f"{path}:{number}: not 'NAME X0 Y0 X1 Y1': {line.strip()}")
            if len(words) != 5 or x1 <= x0 or y1 <= y0:
                raise Failed(f"{path}:{number}: not a box 'NAME X0 Y0 X1 Y1': {line.strip()}")
            boxes.append((name, x0, y0, x1, y1))
    if not boxes:
        raise Failed(f"{path} lists no window")
    return boxes


def net_statements(path, names):
    # Each wanted net's statement in the NETS section, and the DEF's units
    units, found, part, current, lines = None, {}, "head", None, []
    with open(path) as handle:
        for line in handle:
            if part == "head":
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                if line.startswith("NETS "):
                    part = "nets"
                continue
            if part != "nets":
                break
            if line.strip() == "END NETS":
                part = "done"
                continue
            if current is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    raise Failed(f"{path}: a net statement does not start with a name: {line.strip()[:80]}")
                current, lines = match.group(1), []
            lines.append(line)
            if line.rstrip().endswith(";"):
                if current in names:
                    found[current] = "".join(lines)
                current = None
    if units is None:
        raise Failed(f"{path} gives no UNITS DISTANCE MICRONS")
    if part != "done":
        raise Failed(f"{path} has no complete NETS section")
    return units, found


def net_shapes(name, text, units):
    # Boxes in um of the net's wire segments, via points and patches
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    shapes, routing, last, previous_point, index = [], False, None, None, 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTING_STARTS
            previous_point = None
            index += 2 if routing else 1
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            previous_point = None
            index += 1
            continue
        if token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise Failed(f"net {name}: an unclosed bracket in its routing")
            values = tokens[index + 1:close]
            is_rect = index > 0 and tokens[index - 1] == "RECT"
            if is_rect:
                if len(values) != 4 or last is None:
                    raise Failed(f"net {name}: a RECT that cannot be read: {' '.join(values)}")
                dx0, dy0, dx1, dy1 = (int(value) for value in values)
                shapes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            else:
                if len(values) not in (2, 3):
                    raise Failed(f"net {name}: a point that cannot be read: ( {' '.join(values)} )")
                try:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                except (TypeError, ValueError):
                    raise Failed(f"net {name}: a point that cannot be read: ( {' '.join(values)} )")
                point = (x, y)
                if previous_point is None:
                    shapes.append((x, y, x, y))
                else:
                    shapes.append((min(previous_point[0], x), min(previous_point[1], y),
                                   max(previous_point[0], x), max(previous_point[1], y)))
                last = previous_point = point
            index = close + 1
            continue
        index += 1
    return [tuple(value / units for value in shape) for shape in shapes]


def overlaps(shape, box):
    return shape[0] <= box[3] and shape[2] >= box[1] and shape[1] <= box[4] and shape[3] >= box[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the change")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--windows", help="the DRC check's folder, with window*.gds")
    source.add_argument("--boxes", help="a text file of windows, 'NAME X0 Y0 X1 Y1' in um")
    parser.add_argument("--out", help="file that gets the listing as well")
    args = parser.parse_args()
    try:
        boxes = window_boxes(args.windows) if args.windows else read_boxes(args.boxes)
        with open(args.changed) as handle:
            changed = [line.strip() for line in handle if line.strip()]
        if not changed:
            raise Failed(f"{args.changed} names no net")
        units, statements = net_statements(args.def_file, set(changed))
        missing = [name for name in changed if name not in statements]
        if missing:
            raise Failed(f"{len(missing)} changed nets are not in {args.def_file}: {', '.join(missing[:10])}")
        lines = [f"windows judged: {len(boxes)}"]
        inside = 0
        for name in changed:
            shapes = net_shapes(name, statements[name], units)
            if not shapes:
                raise Failed(f"net {name} has no wiring in {args.def_file}")
            hits = [box[0] for box in boxes if any(overlaps(shape, box) for shape in shapes)]
            inside += bool(hits)
            lines.append(f"net {name}: " + (", ".join(hits) if hits else "in no judged window"))
        lines.append(f"{inside} of {len(changed)} changed nets lie in part in a judged window")
    except (OSError, Failed) as error:
        print(f"drc windows: cannot list: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
