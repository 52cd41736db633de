#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

from figures import DEFAULT, Failed, record, report
from layout_files import read_lefs, spacing_for, split_sections, statements

WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
UPRIGHT = {"N", "R0"}


def read_def_vias(body, scale):
    vias = {}
    for text in statements(body):
        name = text.split()[0]
        rects = re.findall(r"\+\s+RECT\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text)
        if rects:
            vias[name] = [(layer, *(float(value) / scale for value in box)) for layer, *box in rects]
            continue
        fields = dict((key, values.split()) for key, values in
                      re.findall(r"\+\s+(CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([^+]+)", text))
        if not {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} <= set(fields):
            raise Failed(f"via {name} has neither rectangles nor a full via rule")
        cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"])
        space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (float(value) / scale for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [float(value) / scale for value in fields.get("OFFSET", ["0"] * 4)]
        enclosure = [float(value) / scale for value in fields["ENCLOSURE"]]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, _, top = fields["LAYERS"]
        shapes = []
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offsets[0], offsets[1]),
                (top, enclosure[2], enclosure[3], offsets[2], offsets[3])):
            x, y = origin_x + shift_x, origin_y + shift_y
            shapes.append((layer, x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x,
                           y + half_y + enclose_y))
        vias[name] = shapes
    return vias


def special_shapes(body, scale, vias):
    # Every rectangle of the supply nets: wires, vias and RECT shapes
    shapes = []
    for text in statements(body):
        tokens = re.findall(r"[()]|[^\s()]+", text)
        index = 1
        in_wiring = False
        layer, width, last = None, 0.0, None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                option = tokens[index + 1]
                if option in WIRING:
                    in_wiring = True
                    index += 3 if option == "SHIELD" else 2
                    layer, width, last = tokens[index], float(tokens[index + 1]) / scale, None
                    index += 2
                elif in_wiring and option in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif option == "RECT":
                    x1, y1, x2, y2 = (float(tokens[index + offset]) / scale for offset in (4, 5, 8, 9))
                    shapes.append((tokens[index + 2], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    index += 11
                elif option == "POLYGON":
                    raise Failed("a supply net has a POLYGON, which this check does not read")
                else:
                    in_wiring = False
                    index += 2
                continue
            if not in_wiring:
                index += 1
                continue
            if token == "NEW":
                layer, width, last = tokens[index + 1], float(tokens[index + 2]) / scale, None
                index += 3
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) > 2 and float(values[2]) != 0:
                    raise Failed(f"an extended {layer} wire end, which this check does not read")
                x = last[0] if values[0] == "*" and last else float(values[0]) / scale
                y = last[1] if values[1] == "*" and last else float(values[1]) / scale
                if last and width > 0:
                    half = width / 2
                    if x == last[0]:
                        shapes.append((layer, x - half, min(y, last[1]), x + half, max(y, last[1])))
                    elif y == last[1]:
                        shapes.append((layer, min(x, last[0]), y - half, max(x, last[0]), y + half))
                    else:
                        raise Failed(f"a diagonal {layer} wire at ({x}, {y})")
                last = (x, y)
                index = end + 1
            elif token in vias and last:
                if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                    raise Failed(f"via array of {token}, which this check does not read")
                if index + 1 < len(tokens) and re.fullmatch(r"F?[NSEW]|R\d+|MX|MY|MXR90|MYR90", tokens[index + 1]):
                    if tokens[index + 1] not in UPRIGHT:
                        raise Failed(f"via {token} turned {tokens[index + 1]}, which this check does not read")
                    index += 1
                for via_layer, x1, y1, x2, y2 in vias[token]:
                    shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                index += 1
            else:
                raise Failed(f"unread token {token} in the supply wiring")
    return shapes


def track_share(design, layers, shapes, name):
    # A track is blocked where a wire of the layer's width on it would come
    # closer to a supply shape than the spacing rule for that shape's width.
    # The share counts every track that is blocked anywhere along its length,
    # and the blocked length over the length of all tracks is given beside it.
    layer = layers.get(name)
    if layer is None:
        raise Failed(f"the technology LEF has no routing layer {name}")
    vertical = layer["direction"] == "VERTICAL"
    axis = "X" if vertical else "Y"
    positions = sorted({round(start + number * step, 4) for track_axis, start, count, step, track_layer
                        in design["tracks"] if track_axis == axis and track_layer == name
                        for number in range(count)})
    if not positions:
        raise Failed(f"the DEF has no {axis} tracks on {name}")
    die = design["die"]
    low, high = (die[1], die[3]) if vertical else (die[0], die[2])
    mine = [shape for shape in shapes if shape[0] == name]
    if not mine:
        raise Failed(f"the supply nets have no shape on {name}")

    blocked = defaultdict(list)
    for _, x1, y1, x2, y2 in mine:
        spacing = spacing_for(layer, min(x2 - x1, y2 - y1))
        reach = spacing + layer["width"] / 2
        across = (x1, x2) if vertical else (y1, y2)
        along = (y1, y2) if vertical else (x1, x2)
        for number in range(bisect.bisect_right(positions, across[0] - reach), len(positions)):
            if positions[number] >= across[1] + reach:
                break
            blocked[number].append((max(low, along[0] - spacing), min(high, along[1] + spacing)))

    total = 0.0
    for spans in blocked.values():
        spans.sort()
        start, end = spans[0]
        for span_start, span_end in spans[1:]:
            if span_start > end:
                total += end - start
                start, end = span_start, span_end
            else:
                end = max(end, span_end)
        total += end - start
    share = 100.0 * len(blocked) / len(positions)
    length_share = 100.0 * total / (len(positions) * (high - low))
    return share, length_share, len(blocked), len(positions), len(mine)


def check(args):
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    _, layers, lef_vias = read_lefs(args.lefs)
    design = split_sections(args.def_file)
    if "SPECIALNETS" not in design["sections"]:
        raise Failed(f"{args.def_file} has no SPECIALNETS")
    scale = design["scale"]
    vias = {name: shapes for name, shapes in lef_vias.items()}
    vias.update(read_def_vias(design["sections"].get("VIAS", ""), scale))
    shapes = special_shapes(design["sections"]["SPECIALNETS"], scale, vias)

    figures = {}
    for name, limit in ((args.upper, args.upper_limit), (args.lower, args.lower_limit)):
        share, length_share, touched, tracks, count = track_share(design, layers, shapes, name)
        figures[f"{name.lower()}_strap_track_pct"] = round(share, 2)
        judge(f"{name} straps", share <= limit,
              f"{touched} of {tracks} tracks blocked by {count} supply shapes, {share:.1f}% (limit {limit:g}%), "
              f"{length_share:.1f}% of the track length")
    return results, figures


def main():
    parser = argparse.ArgumentParser(description="Measure the share of M7 and M6 tracks that the supply straps take.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the supply nets")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF, then any LEF with vias")
    parser.add_argument("--upper", default="M7")
    parser.add_argument("--upper-limit", type=float, default=30.0, help="percent of the upper layer's tracks")
    parser.add_argument("--lower", default="M6")
    parser.add_argument("--lower-limit", type=float, default=20.0, help="percent of the lower layer's tracks")
    parser.add_argument("--figures", default=DEFAULT)
    args = parser.parse_args()
    keys = [f"{args.upper.lower()}_strap_track_pct", f"{args.lower.lower()}_strap_track_pct"]
    try:
        results, figures = check(args)
    except (OSError, Failed, ValueError, IndexError, KeyError) as error:
        record(args.figures, dict.fromkeys(keys))
        print(f"FAIL  check_straps could not run: {error}")
        return 1
    record(args.figures, figures)
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
