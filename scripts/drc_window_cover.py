#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys

from drc_window_nets import Failed, net_shapes, net_statements, window_boxes

# The die is cut into equal windows of at most 10 um a side, counted from its
# lower left corner (28 x 19 windows of 9.92 x 9.75 um on prs_engine).
WINDOW = 10.0  # um
# A wire or via pad whose edge, not its centre line, crosses into a window
# counts for it, so each shape is widened by more than the widest half-width
# of the routing layers (M6 and M7 wires are 32 nm wide).
MARGIN = 0.05  # um
# The clip keeps whole every shape that crosses a window and its halo of about
# 0.6 um, so a window's metal can reach 1.4 um past its window on prs_engine.
REACH = 2.5  # um
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
DECK_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


# DIE AND PINS
def die_area(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                return tuple(int(value) for value in match.groups())
            if line.startswith(("COMPONENTS ", "NETS ")):
                break
    raise Failed(f"{path} gives no rectangular DIEAREA before its components")


def pin_shapes(path, names, units):
    # Boxes in um of the block pins of the wanted nets
    shapes, part, statement = {}, "head", []
    with open(path) as handle:
        for line in handle:
            if part == "head":
                if line.startswith("PINS "):
                    part = "pins"
                elif line.startswith(("SPECIALNETS ", "NETS ")):
                    part = "none"
                continue
            if part != "pins" or line.strip() == "END PINS":
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text, statement = "".join(statement), []
            match = re.search(r"\+\s+NET\s+(\S+)", text)
            if match and match.group(1) in names:
                shapes.setdefault(match.group(1), []).extend(placed_pin(match.group(1), text, units))
    return shapes


def placed_pin(net, text, units):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    boxes, waiting, index = [], [], 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token in ("LAYER", "POLYGON"):
                start = tokens.index("(", index)
                end = tokens.index("+", start) if "+" in tokens[start:] else len(tokens)
                numbers = [int(word) for word in tokens[start:end] if word not in ("(", ")", ";")]
                xs, ys = numbers[0::2], numbers[1::2]
                if len(xs) < 2 or len(xs) != len(ys):
                    raise ValueError(token)
                waiting.append((min(xs), min(ys), max(xs), max(ys)))
                index = end
                continue
            if token in PLACEMENTS:
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                turn = ORIENTATIONS[orient]
                for box in waiting:
                    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
                    boxes.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                  x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
                waiting = []
                index += 6
                continue
            index += 1
    except (ValueError, IndexError, KeyError):
        raise Failed(f"a pin of net {net} cannot be read: {' '.join(tokens)[:120]}")
    if waiting or not boxes:
        raise Failed(f"a pin of net {net} has a shape without a placement: {' '.join(tokens)[:120]}")
    return [tuple(value / units for value in box) for box in boxes]


# WINDOWS OF THE CHANGED NETS
class Grid:
    def __init__(self, die, units):
        self.x0, self.y0 = die[0] / units, die[1] / units
        self.x1, self.y1 = die[2] / units, die[3] / units
        self.columns = math.ceil(round((self.x1 - self.x0) / WINDOW, 6))
        self.rows = math.ceil(round((self.y1 - self.y0) / WINDOW, 6))
        self.width = (self.x1 - self.x0) / self.columns
        self.height = (self.y1 - self.y0) / self.rows

    def count(self):
        return self.columns * self.rows

    def box(self, column, row):
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)

    def under(self, shape):
        def span(low, high, origin, size, step):
            first = max(0, math.floor((low - MARGIN - origin) / step))
            last = min(size - 1, math.floor((high + MARGIN - origin) / step))
            return range(first, last + 1)
        return {(column, row) for column in span(shape[0], shape[2], self.x0, self.columns, self.width)
                for row in span(shape[1], shape[3], self.y0, self.rows, self.height)}

    def place(self, hull):
        # The one window of the grid that holds a judged window's hull
        name, left, bottom, right, top = hull
        fits = []
        for column in range(self.columns):
            for row in range(self.rows):
                box = self.box(column, row)
                if (left >= box[0] - REACH and right <= box[2] + REACH
                        and bottom >= box[1] - REACH and top <= box[3] + REACH):
                    fits.append((column, row))
        if len(fits) != 1:
            where = f"{left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um"
            raise Failed(f"{name} ({where}) fits {len(fits) or 'none'} of the die's windows")
        return fits[0]


def label(cell):
    return f"{cell[0]},{cell[1]}"


def net_windows(def_file, changed):
    units, statements = net_statements(def_file, set(changed))
    missing = [name for name in changed if name not in statements]
    if missing:
        raise Failed(f"{len(missing)} changed nets are not in {def_file}: {', '.join(missing[:10])}")
    grid = Grid(die_area(def_file), units)
    with_pins = {name for name in changed if re.search(r"\(\s*PIN\s", statements[name].split("+")[0])}
    pins = pin_shapes(def_file, with_pins, units) if with_pins else {}
    lacking = sorted(with_pins - set(pins))
    if lacking:
        raise Failed(f"the block pins of {', '.join(lacking)} are not in the PINS section of {def_file}")
    windows = {}
    for name in changed:
        shapes = net_shapes(name, statements[name], units) + pins.get(name, [])
        if not shapes:
            raise Failed(f"net {name} has no wiring in {def_file}")
        windows[name] = set().union(*(grid.under(shape) for shape in shapes))
    return grid, windows


# DRAWS
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_draw(folder, grid, layout_files):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isdir(folder):
        raise Failed(f"{folder} is not a folder")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Failed(f"{report_path} cannot be read ({error})")
    drc = (report.get("checks") or {}).get("drc")
    if not isinstance(drc, dict) or "status" not in drc or not isinstance(drc.get("items"), list):
        raise Failed(f"{report_path} has no drc check with a status and items")

    # The draw must have judged this layout, not an earlier one.
    inputs = {os.path.realpath(path): digest for path, digest in (report.get("inputs") or {}).items()}
    for path, digest in layout_files.items():
        recorded = inputs.get(os.path.realpath(path))
        if recorded is None:
            raise Failed(f"{report_path} does not list {path} among its inputs")
        if recorded != digest:
            raise Failed(f"{report_path} was run on another {path} (sha256 {recorded[:12]}, now {digest[:12]})")

    notes = [DECK_NOTE.search(note) for note in drc.get("notes") or []]
    counts = [(int(match.group(1)), int(match.group(2))) for match in notes if match]
    if len(counts) != 1:
        raise Failed(f"{report_path} does not say on how many windows the deck ran")
    judged_count, die_count = counts[0]
    if die_count != grid.count():
        raise Failed(f"{report_path} counts {die_count} windows on the die, the DEF's die has {grid.count()}")

    boxes = window_boxes(os.path.join(folder, "drc"))
    if len(boxes) != judged_count:
        raise Failed(f"{folder}/drc holds {len(boxes)} window files, the report says the deck ran on {judged_count}")
    judged = {}
    for box in boxes:
        cell = grid.place(box)
        if cell in judged:
            raise Failed(f"{folder}/drc: {judged[cell]} and {box[0]} are the same window {label(cell)}")
        judged[cell] = box[0]

    passed = sum(item.get("status") == "pass" for item in drc["items"])
    return {"status": drc["status"], "items": len(drc["items"]), "passed": passed, "judged": set(judged)}


def parse_draw(text):
    seed, separator, folder = text.partition("=")
    return (seed, folder) if separator and seed and "/" not in seed else ("none", text)


def main():
    parser = argparse.ArgumentParser(
        description="Tell which windows of the die that hold a changed net's wiring or pins "
                    "were judged by the DRC of one or more sign-off draws.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the change")
    parser.add_argument("--gds", help="GDS of the change, which each draw must have judged as well")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--draw", action="append", required=True, metavar="[SEED=]FOLDER",
                        help="a sign-off run's folder, with report.json and drc/window*.gds")
    parser.add_argument("--complete", action="store_true",
                        help="only tell whether the draws judged every window of the changed nets: "
                             "0 when they did, 1 when they did not, 2 when a draw is bad")
    parser.add_argument("--out", help="file that gets the report as well")
    args = parser.parse_args()

    # LAYOUT AND NETS
    try:
        with open(args.changed) as handle:
            changed = [line.strip() for line in handle if line.strip()]
        if not changed:
            raise Failed(f"{args.changed} names no net")
        grid, windows = net_windows(args.def_file, changed)
        layout_files = {path: sha256(path) for path in (args.def_file, args.gds) if path}
    except (OSError, Failed) as error:
        print(f"drc cover: cannot decide: {error}", file=sys.stderr)
        return 2 if args.complete else 1
    needed = set().union(*windows.values())

    # DRAWS
    lines = [f"changed nets: {len(changed)}, in {len(needed)} of the die's {grid.count()} windows "
             f"({grid.columns} x {grid.rows} of {grid.width:.3f} x {grid.height:.3f} um, "
             f"column,row from the lower left corner)"]
    covered, bad = set(), []
    for text in args.draw:
        seed, folder = parse_draw(text)
        try:
            draw = read_draw(folder, grid, layout_files)
        except (OSError, Failed) as error:
            bad.append(f"seed {seed} cannot be used")
            lines.append(f"draw {folder}: seed {seed}, cannot be used: {error}")
            continue
        if draw["status"] != "pass":
            bad.append(f"the drc of seed {seed} is {draw['status']}")
        mine = draw["judged"] & needed
        new = mine - covered
        covered |= mine
        lines.append(f"draw {folder}: seed {seed}, drc {draw['status']}, {draw['passed']} of {draw['items']} items passed, "
                     f"{len(draw['judged'])} windows judged, {len(mine)} of them with changed nets, "
                     f"{len(new)} new, {len(covered)} of {len(needed)} covered")
        lines.append("  judged: " + " ".join(label(cell) for cell in sorted(draw["judged"])))
    open_windows = sorted(needed - covered)

    # Exit status 1 is kept for incomplete coverage, so that a loop over seeds
    # can tell it from a draw that cannot be used.
    if args.complete:
        if bad:
            print("drc cover: cannot decide: " + "; ".join(bad), file=sys.stderr)
            print("\n".join(line for line in lines if line.startswith("draw ")), file=sys.stderr)
            return 2
        print(f"drc cover: {len(covered)} of {len(needed)} windows with changed nets judged, "
              f"{'incomplete' if open_windows else 'complete'}")
        return 1 if open_windows else 0

    # COVERAGE
    never = [name for name in changed if not windows[name] & covered]
    in_part = [name for name in changed if windows[name] - covered and windows[name] & covered]
    lines.append(f"windows with changed nets that no draw judged: {len(open_windows)}")
    if open_windows:
        lines.append("  " + " ".join(label(cell) for cell in open_windows))
    lines.append(f"nets never judged: {len(never)}")
    lines += [f"  {name}: " + " ".join(label(cell) for cell in sorted(windows[name])) for name in never]
    lines.append(f"nets judged in part: {len(in_part)}")
    lines += [f"  {name}: unjudged in " + " ".join(label(cell) for cell in sorted(windows[name] - covered))
              for name in in_part]
    reasons = bad + ([f"{len(open_windows)} windows with changed nets unjudged"] if open_windows else [])
    if reasons:
        lines.append("FAIL  drc cover: " + "; ".join(reasons))
    else:
        lines.append(f"PASS  drc cover: all {len(needed)} windows with changed nets judged, by {len(args.draw)} draws")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
