#!/usr/bin/env python3
import argparse
import os
import re
import sys

from figures import DEFAULT, Failed, record, report

REMOVED = ("M8", "M9", "V7", "V8", "V9")
KEPT = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def read_layer_map(path):
    # The layer numbers that the kit's technology file gives each layer name,
    # from entries such as 'M8 : 80/0' or 'M8.PIN : 80/251'
    with open(path) as handle:
        text = handle.read()
    numbers = {}
    for name, layer in re.findall(r"'([A-Za-z0-9_]+)(?:\.[A-Za-z]+)?\s*:\s*(\d+)/\d+'", text):
        numbers.setdefault(name, set()).add(int(layer))
    missing = [name for name in REMOVED[:4] + KEPT if name not in numbers]
    if missing:
        raise Failed(f"{path} maps no layer number for {', '.join(missing)}")
    return numbers


def check(args):
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    try:
        import klayout.db as db
    except ImportError as error:
        raise Failed(f"klayout.db cannot be imported: {error}")
    numbers = read_layer_map(args.layer_map)
    removed = {number: name for name in REMOVED for number in numbers.get(name, ())}
    kept = {number for name in KEPT for number in numbers[name]}
    if not os.path.exists(args.gds):
        raise Failed(f"GDS {args.gds} is missing")

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failed(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]

    found, lower = {}, 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.RecursiveShapeIterator(layout, top, index)
        if info.layer in removed:
            count, first = 0, None
            while not shapes.at_end():
                if first is None:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    first = (box.left * layout.dbu, box.bottom * layout.dbu, shapes.cell().name)
                count += 1
                shapes.next()
            if count:
                found[f"{removed[info.layer]} {info.layer}/{info.datatype}"] = (count, first)
        elif info.layer in kept and not shapes.at_end():
            lower += 1

    if lower == 0:
        raise Failed(f"{args.gds} has no shape on M1 to M7, so it is not a layout of this stack")
    total = sum(count for count, _ in found.values())
    if found:
        layer, (count, (x, y, cell)) = next(iter(sorted(found.items())))
        detail = (f"{total} shapes on {', '.join(sorted(found))}; the first on {layer} at ({x:.3f}, {y:.3f}) um "
                  f"in cell {cell}")
    else:
        detail = (f"no shape on {', '.join(REMOVED)} (layers {', '.join(str(n) for n in sorted(removed))}) "
                  f"under {top.name}")
    judge("upper layers", not found, detail)
    return results, total


def main():
    parser = argparse.ArgumentParser(description="Find any shape of a GDS on M8, M9 or their vias.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/KLayout/asap7.lyt"),
                        help="the kit's KLayout technology file, which maps layer names to numbers")
    parser.add_argument("--figures", default=DEFAULT)
    args = parser.parse_args()
    try:
        results, total = check(args)
    except (OSError, RuntimeError, Failed) as error:
        record(args.figures, {"gds_upper_layer_shapes": None})
        print(f"FAIL  check_gds_layers could not run: {error}")
        return 1
    record(args.figures, {"gds_upper_layer_shapes": total})
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
