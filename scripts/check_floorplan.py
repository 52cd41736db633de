#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

from check_scan_chains import SCAN_PINS, SPARE, check_chains, read_generated_clocks, unescaped

UPRIGHT = {"N", "FN", "S", "FS"}
# The side that a macro's left-edge pins face after each upright orientation
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
SOUTH_PORTS = re.compile(r"^(core_clk|fe_clk|core_rst_n|fe_rst_n|scan_en|scan_in(\[\d+\])?|scan_out(\[\d+\])?)$")
UPPER_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
MUX_SUFFIX = "_scan_mux"


class Failed(Exception):
    pass


def read_settings(paths):
    """Settings of the flow, a later file over an earlier one."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*(;#.*)?$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    sizes, pins, routing = {}, {}, []
    for number, path in enumerate(paths):
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^(?:MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO\s+(fake\S+)(.*?)^END\s+\1", text, re.M | re.S):
            rect = re.search(r"^\s*PIN\s+\S+.*?LAYER\s+M4\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body, re.M | re.S)
            if rect:
                pins[name] = (float(rect.group(2)) + float(rect.group(4))) / 2
        if number == 0:
            routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)
    return sizes, pins, routing


def read_netlist(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def read_def(path):
    design = {"components": [], "pins": {}, "blockages": [], "rows": [], "layers": set(), "tracks": {}, "nets": {}}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    design["die"] = die
    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+) \S+", text, re.M):
        design["rows"].append((site, float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (\S+) DO \d+ STEP (\S+) LAYER (\S+)", text, re.M):
        design["tracks"][axis, layer] = (float(start) / units, float(step) / units)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section, re.M):
        design["components"].append((name, master, float(x) / units, float(y) / units, orient))
    unplaced = re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? ;", section, re.M)
    if unplaced:
        raise Failed(f"{len(unplaced)} components are not placed, such as {unplaced[0][0]}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for block in re.split(r"^\s*- ", section.group(1) if section else "", flags=re.M)[1:]:
        name = block.split()[0]
        for port in re.split(r"\+ PORT\b", block):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", port)
            if not place:
                continue
            px, py = (float(value) / units for value in place.groups())
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                x1, y1, x2, y2 = (float(value) / units for value in box)
                design["pins"].setdefault(name, []).append((layer, px + (x1 + x2) / 2, py + (y1 + y2) / 2))
                design["layers"].add(layer)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for block in (section.group(1).split(";") if section else []):
        rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
        if rect and "PLACEMENT" in block:
            design["blockages"].append(("SOFT" in block, [float(value) / units for value in rect.groups()]))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])

    for section in re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S):
        design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+) ", section))
    return design


def read_frozen_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{\S+ \S+\} -placed_status$",
                             line.strip())
            if not match:
                raise Failed(f"{path}: unread line {line.strip()!r}")
            pins[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    if not pins:
        raise Failed(f"{path} places no pin")
    return pins


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(args):
    results = []

    def judge(name, passed, detail, waived=False):
        results.append((name, "WAIVED" if passed and waived else "PASS" if passed else "FAIL", detail))

    settings = read_settings(args.settings)
    sizes, pin_offsets, routing = read_lefs(args.lefs)
    synthesized = read_netlist(args.netlist)
    design = read_def(args.def_file)
    for key in ("aspect_ratio", "start_utilization", "store_channel", "profile_channel", "macro_halo",
                "min_routing_layer", "max_routing_layer"):
        if key not in settings:
            raise Failed(f"{' '.join(args.settings)} set no {key}")
    missing = sorted({master for master in synthesized if master not in sizes} |
                     {master for _, master, *_ in design["components"] if master not in sizes})
    if missing:
        raise Failed(f"no LEF gives the size of {', '.join(missing[:5])}")

    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if not design["rows"]:
        raise Failed("the DEF has no rows")
    row_height = sizes[design["rows"][0][0]][1]
    core = (min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[3] for row in design["rows"]), max(row[2] for row in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # OUTLINE
    aspect = float(settings["aspect_ratio"])
    judge("aspect", abs(die_width / die_height - aspect) <= 0.01 * aspect,
          f"die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.4f}:1 (target {aspect}:1)")

    macros = [(name, master, x, y, orient) for name, master, x, y, orient in design["components"]
              if master.startswith("fake")]
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in macros)
    cell_area = sum(count * sizes[master][0] * sizes[master][1]
                    for master, count in synthesized.items() if not master.startswith("fake"))
    # A start above the target may be waived up to a ceiling that the caller
    # gives with its reason.
    start = float(settings["start_utilization"])
    utilization = (cell_area + macro_area) / core_area
    detail = (f"{100 * utilization:.2f}% of the core by synthesized cells ({cell_area:.1f} um2) and macros "
              f"({macro_area:.1f} um2) (target {100 * start:.0f}%, within 1 point)")
    ceiling = args.utilization_waived
    if abs(utilization - start) <= 0.01:
        judge("utilization", True, detail)
    elif ceiling and start < utilization <= float(ceiling):
        judge("utilization", True, detail + f", waived up to {100 * float(ceiling):.1f}%",
              waived=True)
    else:
        judge("utilization", False, detail + (f", over the waived {100 * float(ceiling):.1f}%" if ceiling else ""))

    # MACROS
    boxes = {}
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    expected = {"fakeram_256x128": 8, "fakeram_256x64": 8, "fakeregfile_64x64": 1}
    counts = {master: sum(1 for _, m, *_ in macros if m == master) for master in expected}
    judge("macro count", counts == expected, ", ".join(f"{count} {master}" for master, count in counts.items()))

    for name, master, x, y, orient in macros:
        box = boxes[name]
        if orient not in UPRIGHT:
            judge(f"orientation {name}", False, f"{orient} turns the macro on its side")
            continue
        side = PIN_SIDE[orient]
        if ("Y", "M4") in design["tracks"] and master in pin_offsets:
            start, step = design["tracks"]["Y", "M4"]
            offset = pin_offsets[master] if orient in ("N", "FN") else sizes[master][1] - pin_offsets[master]
            phase = (y + offset - start) / step
            judge(f"on track {name}", abs(phase - round(phase)) < 1e-3,
                  f"pins {'on' if abs(phase - round(phase)) < 1e-3 else 'off'} the M4 tracks, origin at ({x:.3f}, {y:.3f})")
        else:
            judge(f"on track {name}", False, "the DEF has no M4 tracks or the LEF no M4 pin")
        if master == "fakeregfile_64x64":
            middle = (core[1] + core[3]) / 2
            judge(f"place {name}", abs(box[0] - core[0]) < 1.0 and box[1] < middle < box[3] and side == "east",
                  f"at ({box[0]:.2f}, {box[1]:.2f}) {orient}, pins facing {side}; wanted on the west edge at mid-height, "
                  "pins facing east")
            continue
        if master == "fakeram_256x128":
            placed = abs(box[3] - core[3]) < 1.0
            where = "flush with the north edge"
        else:
            row = [boxes[other] for other, m, *_ in macros if m == master]
            placed = (abs(box[1] - core[1]) < 1.0 and abs(max(b[2] for b in row) - core[2]) < 1.0
                      and sum(b[0] + b[2] for b in row) / len(row) > core[0] + core[2])
            where = "flush with the south edge, in a row that ends at the east edge"
        judge(f"place {name}", placed, f"at ({box[0]:.2f}, {box[1]:.2f}) {orient}; wanted {where}")

        channel = float(settings["store_channel" if master == "fakeram_256x128" else "profile_channel"])
        front = (box[0] - channel, box[1], box[0], box[3]) if side == "west" else (box[2], box[1], box[2] + channel, box[3])
        inside = core[0] - 1e-3 <= front[0] and front[2] <= core[2] + 1e-3
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(front, other_box)]
        shielded = any(soft and overlap(front, rect) for soft, rect in design["blockages"])
        judge(f"channel {name}", inside and not blocked and shielded,
              f"pins face {side} onto {channel:g} um" + ("" if inside else ", which leaves the core") +
              (f", taken by {blocked[0]}" if blocked else "") + ("" if shielded else ", with no soft blockage"))

    halo = float(settings["macro_halo"])
    intruders = []
    for name, master, x, y, orient in design["components"]:
        if master.startswith("fake"):
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        for macro, box in boxes.items():
            if overlap(cell, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                intruders.append(f"{name} in the keep-out of {macro}")
    judge("keep-outs", not intruders, intruders[0] if intruders else f"no cell within {halo:g} um of a macro")

    # PINS
    def side_of(px, py):
        sides = {"west": abs(px - die[0]), "east": abs(px - die[2]), "south": abs(py - die[1]), "north": abs(py - die[3])}
        return min(sides, key=sides.get)

    wrong = []
    for name, shapes in design["pins"].items():
        for layer, px, py in shapes:
            side = side_of(px, py)
            if name in ("VDD", "VSS"):
                wanted = {"north", "south"} if layer == "M7" else set()
            elif name.startswith("ing_"):
                wanted = {"west"}
            elif name.startswith("rpt_"):
                wanted = {"east"}
            elif SOUTH_PORTS.match(name):
                wanted = {"south"}
            else:
                wanted = set()
            if side not in wanted:
                wrong.append(f"{name} on the {side} edge ({layer})")
    judge("pin sides", design["pins"] and not wrong, wrong[0] + (f" and {len(wrong) - 1} more" if len(wrong) > 1 else "")
          if wrong else f"{len(design['pins'])} ports on their edges, supplies at the M7 strap ends")

    # PINS OF RTL FREEZE
    if args.pins:
        frozen = read_frozen_pins(args.pins)
        moved = []
        for name, (layer, x, y) in sorted(frozen.items()):
            shapes = design["pins"].get(name, [])
            if len(shapes) != 1 or shapes[0][0] != layer or abs(shapes[0][1] - x) > 0.0005 or abs(shapes[0][2] - y) > 0.0005:
                found = ", ".join(f"{shape[0]} ({shape[1]:.3f}, {shape[2]:.3f})" for shape in shapes) or "no pin"
                moved.append(f"{name} at {found}, not {layer} ({x:.3f}, {y:.3f})")
        extra = sorted(set(design["pins"]) - set(frozen) - {"VDD", "VSS"})
        moved += [f"{name} is a pin that RTL freeze did not have" for name in extra]
        judge("frozen pins", not moved, moved[0] + (f" and {len(moved) - 1} more" if len(moved) > 1 else "")
              if moved else f"{len(frozen)} signal pins where {args.pins} puts them")

    # ROUTING LAYERS
    stack = [f"M{n}" for n in range(1, 8)]
    judge("technology", routing == stack, f"routing layers {' '.join(routing)}")
    judge("routing layers", settings["min_routing_layer"] == "M2" and settings["max_routing_layer"] == "M7",
          f"signals on {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    upper = sorted(design["layers"] & UPPER_LAYERS)
    judge("upper layers", not upper, f"shapes on {' '.join(upper)}" if upper else "nothing above M7")

    # SCAN
    flops = sum(count for master, count in synthesized.items() if master.startswith("DFF"))
    # Spare flops (the spare_iNNN_ prefix) are placed after synthesis and stay off the chains; they are
    # counted as a class of their own here and judged by the chain check's spare rule.
    logic = [(name, master) for name, master, *_ in design["components"] if not SPARE.match(unescaped(name))]
    spare_flops = sum(1 for name, master, *_ in design["components"]
                      if SPARE.match(unescaped(name)) and master.startswith("SDF"))
    names = {name for name, _ in logic}
    muxed = {name for name, master in logic if master.startswith("DFFASRHQN") and name + MUX_SUFFIX in names}
    scan = sum(1 for name, master in logic if master.startswith("SDF") or name in muxed)
    plain = [name for name, master in logic if master.startswith("DFF") and name not in muxed]
    judge("scan flops", flops > 0 and scan == flops and not plain,
          f"{scan} scan flops for {flops} synthesized flops, {spare_flops} spare flops apart"
          + (f", {len(plain)} left plain such as {plain[0]}" if plain else ""))
    if args.sdc:
        check_chains(design, judge, read_generated_clocks(args.sdc), SCAN_PINS)
    else:
        check_chains(design, judge)

    for name, verdict, detail in results:
        print(f"{verdict}  {name}: {detail}")
    counts = {verdict: sum(1 for _, seen, _ in results if seen == verdict) for verdict in ("PASS", "WAIVED", "FAIL")}
    print(f"{counts['PASS']} passed, {counts['WAIVED']} waived, {counts['FAIL']} failed")
    return counts["FAIL"] == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's settings, then the grade's")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--sdc", help="functional constraints, which add the chain rules that need the clocks")
    parser.add_argument("--pins", help="place_pin commands of the pins of RTL freeze, held against the DEF")
    parser.add_argument("--utilization-waived", type=float,
                        help="a start above the target up to this fraction passes as waived")
    args = parser.parse_args()
    try:
        passed = check(args)
    except (OSError, Failed, AttributeError) as error:
        print(f"FAIL  check_floorplan could not run: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
