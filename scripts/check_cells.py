#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from figures import DEFAULT, WAIVED, Failed, record, report
from layout_files import components, read_lefs, read_verilog, split_sections

# Physical cells that carry no logic
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SPARE = "spare_"


def check(args):
    results = []

    def judge(name, passed, detail, waived=False):
        results.append((name, WAIVED if passed and waived else passed, detail))

    masters, _, _ = read_lefs(args.lefs)
    design = split_sections(args.def_file)
    placed = components(design)
    unknown = sorted({master for _, master, _ in placed if master not in masters})
    if unknown:
        raise Failed(f"no LEF gives {', '.join(unknown[:4])}")

    # VT MIX
    # Spare cells are LVT and idle until an ECO uses them, so they would only
    # dilute the share.
    cells = [(name, master) for name, master, _ in placed
             if "BLOCK" not in masters[master]["class"] and not PHYSICAL.match(master)]
    spares = [master for name, master in cells if name.startswith(SPARE)]
    logic = [master for name, master in cells if not name.startswith(SPARE)]
    slvt = sum(1 for master in logic if SLVT.search(master))
    share = 100.0 * slvt / len(logic)
    judge("SLVT share", share <= args.slvt_limit,
          f"{slvt} of {len(logic)} placed cells ({share:.1f}%, limit {args.slvt_limit:g}%), "
          f"fill, decap, taps, macros and {len(spares)} spare cells left out")

    # STARTING UTILIZATION
    synthesized = Counter(master for master, _ in read_verilog(args.netlist)[1].values())
    unknown = sorted(master for master in synthesized if master not in masters)
    if unknown:
        raise Failed(f"no LEF gives {', '.join(unknown[:4])}")
    cell_area = sum(count * masters[master]["width"] * masters[master]["height"]
                    for master, count in synthesized.items() if "BLOCK" not in masters[master]["class"])
    macro_area = sum(masters[master]["width"] * masters[master]["height"]
                     for _, master, _ in placed if "BLOCK" in masters[master]["class"])
    if not design["rows"]:
        raise Failed(f"{args.def_file} has no rows")
    height = masters[design["rows"][0][0]]["height"]
    core = (min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[3] for row in design["rows"]), max(row[2] for row in design["rows"]) + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    detail = (f"{utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core by synthesized cells "
              f"({cell_area:.1f} um2) and macros ({macro_area:.1f} um2), target {args.utilization:g}% "
              f"within {args.tolerance:g} points")
    ceiling = args.utilization_waived
    if abs(utilization - args.utilization) <= args.tolerance:
        judge("starting utilization", True, detail)
    elif ceiling is not None and args.utilization < utilization <= 100.0 * ceiling:
        judge("starting utilization", True, detail + f", waived up to {100.0 * ceiling:.1f}%", waived=True)
    else:
        judge("starting utilization", False,
              detail + (f", over the waived {100.0 * ceiling:.1f}%" if ceiling is not None else ""))
    return results, {"slvt_share_pct": round(share, 2), "start_utilization_pct": round(utilization, 2),
                     "spare_cells": len(spares)}


def main():
    parser = argparse.ArgumentParser(description="Measure the SLVT share of the placed cells and the starting utilization.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--utilization", type=float, default=58.0, help="percent of the core")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the utilization")
    parser.add_argument("--utilization-waived", type=float,
                        help="a start above the target up to this fraction passes as waived")
    parser.add_argument("--figures", default=DEFAULT)
    args = parser.parse_args()
    try:
        results, figures = check(args)
    except (OSError, Failed, ValueError, KeyError, ZeroDivisionError) as error:
        record(args.figures, {"slvt_share_pct": None, "start_utilization_pct": None})
        print(f"FAIL  check_cells could not run: {error}")
        return 1
    record(args.figures, figures)
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
