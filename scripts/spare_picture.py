#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

from figures import Failed
from layout_files import read_lefs
from layout_picture import SKIPPED_MASTERS, box_of, read_def

ISLAND = re.compile(r"^spare_i(\d+)_")


def draw(design, masters, out, width, reach):
    scale = design["scale"]
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    layers = {key: layout.layer(index + 1, 0) for index, key in
              enumerate(("logic", "macro", "island", "reach", "die", "text"))}

    logic = db.Region()
    islands = defaultdict(db.Region)
    for name, master_name, x, y, orient in design["components"]:
        master = masters.get(master_name)
        if master is None:
            raise Failed(f"no LEF gives the size of {master_name}")
        box = box_of(x, y, orient, master, scale)
        found = ISLAND.match(name)
        if found:
            islands[found.group(1)].insert(box)
        elif "BLOCK" in master["class"]:
            top.shapes(layers["macro"]).insert(box)
        elif not SKIPPED_MASTERS.match(master_name):
            logic.insert(box)
    if not islands:
        raise Failed("the DEF holds no spare islands")
    grow = int(0.25 * scale)
    top.shapes(layers["logic"]).insert(logic.sized(grow).merged().sized(-grow // 2))

    # Each island as a mark, and its reach as a diamond
    radius = reach * scale
    for region in islands.values():
        box = region.bbox()
        centre = box.center()
        top.shapes(layers["island"]).insert(box.enlarged(int(1.2 * scale), int(1.2 * scale)))
        diamond = db.Polygon([db.Point(centre.x - radius, centre.y), db.Point(centre.x, centre.y + radius),
                              db.Point(centre.x + radius, centre.y), db.Point(centre.x, centre.y - radius)])
        top.shapes(layers["reach"]).insert(diamond)

    x1, y1, x2, y2 = design["die"]
    top.shapes(layers["die"]).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))
    label = db.Text(f"{len(islands)} spare islands (black) with their {reach:g} um reach; logic grey, SRAM macros framed",
                    db.Trans(db.Point(int(x1), int(y1 - 10 * scale))))
    top.shapes(layers["text"]).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(4.0))
    view.show_layout(layout, False)
    view.clear_layers()
    for key, fill, frame, dither, line in (("logic", 0xc8c8c8, 0xc8c8c8, 0, 1), ("macro", 0xffffff, 0x000000, 1, 2),
                                           ("reach", 0xffffff, 0x2060c0, 1, 1), ("island", 0x000000, 0x000000, 0, 1),
                                           ("die", 0x000000, 0x000000, 1, 2), ("text", 0xffffff, 0xffffff, 1, 0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line
        node.transparent = key == "reach"
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    left, bottom, right, upper = x1 - 6 * scale, y1 - 16 * scale, x2 + 6 * scale, y2 + 6 * scale
    view.zoom_box(db.DBox(left / scale, bottom / scale, right / scale, upper / scale))
    view.save_image(out, width, int(round(width * (upper - bottom) / (right - left))))
    return len(islands)


def main():
    parser = argparse.ArgumentParser(description="Draw the spare islands and their reach over the placement.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    try:
        masters, _, _ = read_lefs(args.lefs)
        count = draw(read_def(args.def_file), masters, args.out, args.width, args.reach)
    except (OSError, Failed) as error:
        print(f"spare_picture: {error}")
        return 1
    print(f"spare_picture: {count} islands drawn into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
