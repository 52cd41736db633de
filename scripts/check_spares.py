#!/usr/bin/env python3
import argparse
import bisect
import gzip
import json
import math
import re
import sys
from collections import Counter, defaultdict

from figures import DEFAULT, Failed, record, report
from layout_files import read_lefs

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROTATED = {"E", "W", "FE", "FW"}


def plain(name):
    return name.replace("\\", "")


# SETTINGS
def read_settings(path):
    with open(path) as handle:
        settings = json.load(handle)
    library = settings["library"]
    types = {}
    for entry in settings["island"]:
        types[entry["type"]] = {"master": entry["master"] + library, "count": entry["count"], "class": entry["class"]}
    for kind, master in settings["ties"].items():
        types[kind] = {"master": master + library, "count": 1, "class": None}
    settings["types"] = types
    settings["by_master"] = {value["master"]: kind for kind, value in types.items()}
    settings["island_name"] = re.compile(rf"^{re.escape(settings['prefix'])}i(\d{{3}})_(\w+?)(?:_(\d+))?$")
    classes = sorted({value["class"] for value in types.values() if value["class"]})
    for unit, changes in settings["units"].items():
        for change in changes:
            unknown = [name for name in change["needs"] if name not in classes]
            if unknown:
                raise Failed(f"{path}: {unit} needs an unknown class {unknown[0]}")
    settings["classes"] = classes
    return settings


# DEF
def read_def(path, prefix):
    # Components with origin and orientation, and the nets that touch a spare
    scale, components, spare_nets = None, [], {}
    section, statement, number = None, "", 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif re.match(r"^COMPONENTS\s+\d+\s*;", text):
                    section = "COMPONENTS"
                elif re.match(r"^NETS\s+\d+\s*;", text):
                    section = "NETS"
                continue
            if text.startswith("END " + section):
                if statement:
                    raise Failed(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                if not statement and not text.startswith("-"):
                    if text:
                        raise Failed(f"{path}:{number}: cannot read '{text[:60]}'")
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                match = COMPONENT.match(statement.strip())
                place = PLACEMENT.search(statement)
                if not match or not place:
                    raise Failed(f"{path}:{number}: cannot read component '{statement.strip()[:60]}'")
                if place.group(1) == "UNPLACED":
                    raise Failed(f"{path}:{number}: {match.group(1)} is not placed")
                if place.group(2) is None:
                    raise Failed(f"{path}:{number}: cannot read the place of {match.group(1)}")
                components.append((plain(match.group(1)), match.group(2), int(place.group(2)), int(place.group(3)),
                                   place.group(4)))
                statement = ""
            else:
                # Only the head of a net, before its first "+", lists the pins.
                if text.startswith("-"):
                    statement = text
                elif statement:
                    statement += " " + text
                else:
                    continue
                cut = re.search(r"(?:^|\s)\+\s|;", statement)
                if cut:
                    head = statement[:cut.start()]
                    if prefix in head:
                        spare_nets[plain(head.split()[1])] = [(plain(part), pin) for part, pin in POINT.findall(head)]
                    statement = ""
    if scale is None:
        raise Failed(f"{path} has no UNITS")
    if not components:
        raise Failed(f"{path} has no components")
    return scale, components, spare_nets


# LIBERTY
def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Failed("a Liberty group is not closed")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_liberty_cells(paths, names):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names:
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            body = text[start:block_end(text, start) + 1]
            inputs, arcs = {}, []
            for pin in re.finditer(r"\bpin\s*\((\w+)\)\s*\{", body):
                pin_body = body[pin.start():block_end(body, pin.start()) + 1]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
                if direction == "input":
                    inputs[pin.group(1)] = float(re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_body).group(1))
                    continue
                for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
                    timing_body = pin_body[timing.start():block_end(pin_body, timing.start()) + 1]
                    tables = {}
                    for kind, first, second, values in re.findall(
                            r"\b(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\w*\)\s*\{\s*"
                            r"index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\((.*?)\);",
                            timing_body, re.S):
                        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
                        tables[kind] = (numbers(first), numbers(second), rows)
                    if len(tables) == 4:
                        arcs.append(tables)
            if not inputs or not arcs:
                raise Failed(f"{path}: {name} has no input capacitance or timing tables")
            cells[name] = {"inputs": inputs, "arcs": arcs}
    missing = [name for name in names if name not in cells]
    if missing:
        raise Failed(f"no Liberty file gives {', '.join(missing)}")
    return cells


def lookup(table, slew, load):
    # Bilinear in slew and load, extrapolated past the table's edges
    first, second, rows = table

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])

    i0, i1, u = bracket(first, slew)
    j0, j1, v = bracket(second, load)
    low = rows[i0][j0] + v * (rows[i0][j1] - rows[i0][j0])
    high = rows[i1][j0] + v * (rows[i1][j1] - rows[i1][j0])
    return low + u * (high - low)


def read_layer_rc(path, layers):
    # Mean resistance and capacitance per um of the layers
    with open(path) as handle:
        text = handle.read()
    values = []
    for layer in layers:
        match = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
        if not match:
            raise Failed(f"{path} gives no resistance and capacitance for {layer}")
        values.append((float(match.group(1)), float(match.group(2))))
    return sum(value[0] for value in values) / len(values), sum(value[1] for value in values) / len(values)


def mapping_reach(settings, liberty, rc_file):
    # For each driver and wire length: the far-end slew and the delay that the
    # wire adds over a hookup to the same loads without wire. The input slew is
    # what the same gate gives on those loads alone, as when a spare drives a
    # spare of a neighbouring island.
    mapping = settings["mapping"]
    library = settings["library"]
    drivers = [name + library for name in mapping["drivers"]]
    cells = read_liberty_cells(liberty, drivers)
    resistance, capacitance = read_layer_rc(rc_file, mapping["wire_layers"])
    inputs = [value for cell in cells.values() for value in cell["inputs"].values()]
    pin_load = sum(inputs) / len(inputs)
    pins = mapping["loads"] * pin_load
    slew_limit = mapping["slew_share"] * mapping["slew_limit_ps"]

    def stage(cell, length, slew_in):
        wire_c, wire_r = capacitance * length, resistance * length
        elmore = wire_r * (wire_c / 2.0 + pins)
        delay = max(lookup(arc[kind], slew_in, wire_c + pins) for arc in cell["arcs"]
                    for kind in ("cell_rise", "cell_fall")) + elmore
        slew = max(lookup(arc[kind], slew_in, wire_c + pins) for arc in cell["arcs"]
                   for kind in ("rise_transition", "fall_transition"))
        return delay, math.hypot(slew, math.log(9.0) * elmore)

    def measure(cell, length):
        slew = 20.0
        for _ in range(12):
            _, slew = stage(cell, 0.0, slew)
        delay, far = stage(cell, length, slew)
        local, _ = stage(cell, 0.0, slew)
        return capacitance * length + pins, slew, far, delay - local

    def passes(length):
        for cell in cells.values():
            _, _, far, added = measure(cell, length)
            if far > slew_limit or added > mapping["added_delay_ps"]:
                return False
        return True

    longest = 0
    while longest < 200 and passes(longest + 1):
        longest += 1
    rows = []
    for length in sorted({10, 20, 30, 40, 50, settings["mapping_reach_um"]}):
        for name, cell in cells.items():
            load, slew, far, added = measure(cell, length)
            rows.append((length, name.replace(library, ""), load, slew, far, added))
    basis = (f"mean of {' and '.join(mapping['wire_layers'])}, {1000.0 * resistance:.1f} ohm/um and {capacitance:.4f} fF/um, "
             f"{mapping['loads']} loads of {pin_load:.3f} fF (mean input pin), slew limit {slew_limit:g} ps "
             f"({100 * mapping['slew_share']:g}% of {mapping['slew_limit_ps']} ps), added delay {mapping['added_delay_ps']} ps")
    return longest, rows, basis


# ISLANDS
def build_islands(settings, components, masters, scale):
    prefix = settings["prefix"]
    types = settings["types"]
    islands = defaultdict(lambda: {"cells": [], "box": [math.inf, math.inf, -math.inf, -math.inf]})
    faults, logic = [], []
    for name, master, x, y, orient in components:
        if master not in masters:
            raise Failed(f"no LEF gives {master}")
        if not name.startswith(prefix):
            kind = masters[master]["class"]
            if "BLOCK" in kind or PHYSICAL.match(master) or PHYSICAL_CLASSES & set(kind):
                continue
            logic.append((name, master, x / scale, y / scale))
            continue
        match = settings["island_name"].match(name)
        if not match:
            faults.append(f"{name} is outside the island naming")
            continue
        island, kind = match.group(1), match.group(2)
        if kind not in types:
            faults.append(f"{name} is of no spare type")
            continue
        if types[kind]["master"] != master:
            faults.append(f"{name} is a {master}, not a {types[kind]['master']}")
            continue
        width, height = masters[master]["width"], masters[master]["height"]
        if orient in ROTATED:
            width, height = height, width
        box = islands[island]["box"]
        left, bottom = x / scale, y / scale
        islands[island]["box"] = [min(box[0], left), min(box[1], bottom), max(box[2], left + width),
                                  max(box[3], bottom + height)]
        islands[island]["cells"].append((name, kind, master))
    for island in islands.values():
        box = island["box"]
        island["centre"] = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        counted = Counter(kind for _, kind, _ in island["cells"])
        island["missing"] = [kind for kind, value in types.items() if counted.get(kind, 0) < value["count"]]
    return dict(islands), logic, faults


def mark_used(settings, islands, spare_nets):
    # A spare is free while each of its pins is on its own island's tie nets.
    prefix = settings["prefix"]
    ties = {kind: f"{prefix}i{{}}_{suffix}" for kind, suffix in settings["tie_nets"].items()}
    used = set()
    for net, ends in spare_nets.items():
        for part, pin in ends:
            match = settings["island_name"].match(part)
            if not match:
                continue
            own = {pattern.format(match.group(1)) for pattern in ties.values()}
            if net not in own:
                used.add(part)
    for island in islands.values():
        island["free"] = Counter(settings["types"][kind]["class"] for name, kind, _ in island["cells"]
                                 if name not in used and settings["types"][kind]["class"])
    return used


class Grid:
    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for key, (x, y) in points.items():
            self.buckets[int(x // size), int(y // size)].append((key, x, y))
        self.points = points

    def within(self, x, y, reach):
        column, row = int(x // self.size), int(y // self.size)
        rings = int(math.ceil(reach / self.size))
        found = []
        for i in range(column - rings, column + rings + 1):
            for j in range(row - rings, row + rings + 1):
                for key, px, py in self.buckets.get((i, j), ()):
                    distance = abs(px - x) + abs(py - y)
                    if distance <= reach:
                        found.append((distance, key))
        return found

    def nearest(self, x, y, reach):
        found = self.within(x, y, reach)
        if found:
            return min(found)
        return min((abs(px - x) + abs(py - y), key) for key, (px, py) in self.points.items())


def unit_needs(changes):
    needs = Counter()
    for change in changes:
        for kind, count in change["needs"].items():
            needs[kind] = max(needs[kind], count)
    return needs


def check(args):
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    settings = read_settings(args.settings)
    masters, _, _ = read_lefs(args.lefs)
    scale, components, spare_nets = read_def(args.def_file, settings["prefix"])
    islands, logic, faults = build_islands(settings, components, masters, scale)
    if not islands:
        raise Failed(f"{args.def_file} has no instance named {settings['prefix']}*")
    if not logic:
        raise Failed(f"{args.def_file} has no logic cells")
    reach, mapping = settings["reach_um"], settings["mapping_reach_um"]

    # COUNT AND AREA
    spares = [(kind, master) for island in islands.values() for _, kind, master in island["cells"]]
    by_type = Counter(kind for kind, _ in spares)
    area = sum(masters[master]["width"] * masters[master]["height"] for _, master in spares)
    complete = {key: island for key, island in islands.items() if not island["missing"]}
    used = mark_used(settings, islands, spare_nets)
    print(f"      {len(spares)} spare cells in {len(islands)} islands ({len(complete)} complete), "
          f"{area:.1f} um2, {len(used)} in use")
    print("      " + ", ".join(f"{kind} {by_type.get(kind, 0)}" for kind in settings["types"]))
    incomplete = sorted(key for key in islands if key not in complete)
    judge("spare islands", not faults and not incomplete,
          faults[0] + (f" and {len(faults) - 1} more" if len(faults) > 1 else "") if faults
          else f"island {incomplete[0]} lacks {', '.join(islands[incomplete[0]]['missing'])}"
          + (f", and {len(incomplete) - 1} more islands are incomplete" if len(incomplete) > 1 else "")
          if incomplete else f"{len(islands)} islands, each with the full set of {sum(t['count'] for t in settings['types'].values())} cells")
    if not complete:
        raise Failed("no island is complete")

    # REACH
    grid = Grid({key: island["centre"] for key, island in complete.items()}, max(reach, mapping))
    worst = (-1.0, None, (0.0, 0.0), None)
    missed = 0
    for name, master, x, y in logic:
        distance, key = grid.nearest(x, y, reach)
        if distance > reach:
            missed += 1
        if distance > worst[0]:
            worst = (distance, name, (x, y), key)
    distance, name, (x, y), key = worst
    judge("spare reach", missed == 0,
          f"{missed if missed else 'none'} of {len(logic)} logic cells beyond {reach:g} um of a complete island; "
          f"worst {distance:.1f} um, {name} at ({x:.1f}, {y:.1f}) to island {key}")

    # MAPPING REACH
    derived = None
    if args.liberty:
        derived, rows, basis = mapping_reach(settings, args.liberty, args.rc)
        print(f"      mapping reach at SS: {basis}")
        print(f"      {'length um':>10} {'driver':>8} {'load fF':>8} {'input slew ps':>14} {'far slew ps':>12} "
              f"{'added delay ps':>15}")
        for length, driver, load, slew, far, added in rows:
            print(f"      {length:>10g} {driver:>8} {load:>8.2f} {slew:>14.1f} {far:>12.1f} {added:>15.1f}")
        judge("mapping reach", mapping <= derived,
              f"{mapping:g} um used, the weakest spare gates stay within both bounds up to {derived} um")

    # CAPACITY
    shortfalls, unit_figures = [], {}
    for unit, changes in settings["units"].items():
        needs = unit_needs(changes)
        cells = [(name, x, y) for name, _, x, y in logic if name.startswith(unit + ".")]
        if not cells:
            shortfalls.append(f"{unit} has no placed cell")
            continue
        least = {kind: (math.inf, None) for kind in needs}
        fewest = (math.inf, None)
        for name, x, y in cells:
            near = grid.within(x, y, mapping)
            fewest = min(fewest, (len(near), name))
            have = Counter()
            for _, key in near:
                have.update(complete[key]["free"])
            for kind in needs:
                if have[kind] < least[kind][0]:
                    least[kind] = (have[kind], name)
        short = [kind for kind, count in needs.items() if least[kind][0] < count]
        detail = ", ".join(f"{kind} {least[kind][0]}/{needs[kind]}" for kind in sorted(needs))
        print(f"      {unit}: {len(cells)} cells, at least {fewest[0]} complete islands within {mapping:g} um; "
              f"free/needed at the poorest cell: {detail}")
        if args.list_changes:
            for change in changes:
                print(f"        {change['change']}: "
                      + ", ".join(f"{kind} {count}" for kind, count in change["needs"].items()))
        for kind in short:
            shortfalls.append(f"{unit} needs {needs[kind]} {kind} and finds {least[kind][0]} near {least[kind][1]}")
        unit_figures[unit] = fewest[0]
    judge("spare capacity", not shortfalls, shortfalls[0] + (f" and {len(shortfalls) - 1} more"
                                                          if len(shortfalls) > 1 else "") if shortfalls
          else f"{len(settings['units'])} units find their largest change within {mapping:g} um at every cell")

    figures = {f"{args.key}_islands": len(islands), f"{args.key}_cells": len(spares),
               f"{args.key}_area_um2": round(area, 2), f"{args.key}_used": len(used),
               f"{args.key}_reach_worst_um": round(distance, 2), f"{args.key}_mapping_reach_um": derived,
               f"{args.key}_fewest_islands_in_mapping_reach": unit_figures}
    return results, figures


def main():
    parser = argparse.ArgumentParser(description="Measure the reach and capacity of the spare-cell islands.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--settings", default="flow/spares.json")
    parser.add_argument("--liberty", nargs="*", default=[], help="slow-corner Liberty of the spare gates")
    parser.add_argument("--rc", help="layer resistance and capacitance script")
    parser.add_argument("--key", default="spares", help="prefix of the figures")
    parser.add_argument("--list-changes", action="store_true", help="print each unit's late changes and needs")
    parser.add_argument("--figures", default=DEFAULT)
    args = parser.parse_args()
    try:
        if args.liberty and not args.rc:
            raise Failed("--liberty needs --rc")
        results, figures = check(args)
    except (OSError, Failed, ValueError, KeyError, json.JSONDecodeError) as error:
        record(args.figures, {f"{args.key}_islands": None, f"{args.key}_reach_worst_um": None})
        print(f"FAIL  check_spares could not run: {error}")
        return 1
    record(args.figures, figures)
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
