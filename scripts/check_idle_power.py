#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from figures import DEFAULT, Failed, record, report

WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
# The front-end crossings can resolve on another edge in the netlist run than
# in the RTL run where the two clocks' edges come close, as at 666 ps, so a
# mark may move by a few cycles. A move of up to 1% of its window's length is
# taken and reported, since the window then overlaps its neighbour by that much.
MARK_SHARE = 0.01
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
NUMBER = r"([-+0-9.eE]+)"


def read(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def figures_of(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-0-9.]+)\s*$", text, re.M)}


def power_table(path):
    # The rows of the power report, in watts: internal, switching, leakage, total
    text = read(path)
    rows = {}
    for group, *values in re.findall(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[0-9.]+%\s*$",
                                     text, re.M):
        rows[group] = [float(value) for value in values]
    missing = [group for group in CELL_GROUPS + ("Macro", "Total") if group not in rows]
    if missing:
        raise Failed(f"{path} has no power row for {', '.join(missing)}")
    basis = re.search(r"^parasitics (extracted|placement)\s*$", text, re.M)
    if not basis:
        raise Failed(f"{path} does not say how the wires were modelled")
    # Extracted wires count only if timing reads them: the clock port's net
    # must show wire capacitance.
    wire = re.search(rf"^\s*Wire capacitance: {NUMBER}\s*$", text, re.M)
    if basis.group(1) == "extracted" and (not wire or float(wire.group(1)) <= 0.0):
        raise Failed(f"{path} shows no wire capacitance on the clock port's net")
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise Failed(f"{path} does not say how many pins the activity file annotated")
    return rows, int(annotated.group(1)), int(unannotated.group(1)), basis.group(1)


def spare_power(path):
    # Spare count and leakage in mW as the power run states them, or None
    # where the run predates the spare cells
    text = read(path)
    count = re.search(r"^spare_cells (\d+)\s*$", text, re.M)
    if not count:
        return None
    if int(count.group(1)) == 0:
        return 0, 0.0, 0.0
    report = re.search(r"^spare_power (\S+)\s*$", text, re.M)
    if not report:
        raise Failed(f"{path} counts {count.group(1)} spare cells without their power report")
    try:
        entries = json.loads(read(report.group(1)))
    except json.JSONDecodeError as error:
        raise Failed(f"{report.group(1)} is not a power report: {error}")
    if len(entries) != int(count.group(1)):
        raise Failed(f"{report.group(1)} gives {len(entries)} spare cells, the run counted {count.group(1)}")
    return (len(entries), 1000.0 * sum(entry["leakage"] for entry in entries),
            1000.0 * sum(entry["internal"] + entry["switching"] for entry in entries))


def check(args):
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    work = args.work
    reference = read(os.path.join(work, "rtl.log"))
    marks = figures_of(reference)
    missing = [name for pair in WINDOWS.values() for name in pair if name not in marks]
    if missing or "BENCH PASS" not in reference:
        raise Failed(f"the RTL run of the workload gives no {', '.join(missing) or 'BENCH PASS'}")
    ended = {words[1]: (words[2], float(words[3])) for words in
             (line.split() for line in read(os.path.join(work, "result.txt")).splitlines()) if len(words) == 4}

    # WINDOWS
    # Each run must stop at the end of its window, and every window mark that
    # it printed must fall where the RTL run put it.
    power, bases, spares = {}, set(), {}
    for window, (start, end) in WINDOWS.items():
        how, when = ended.get(window, ("no end", 0.0))
        log = read(os.path.join(work, f"{window}.log"))
        printed = figures_of(log)
        allowed = MARK_SHARE * (marks[end] - marks[start])
        shifts = {name: value - marks[name] for name, value in printed.items()
                  if name in marks and abs(value - marks[name]) > 0.001}
        moved = [name for name, shift in shifts.items() if abs(shift) > allowed]
        stopped = how == "timeout" and abs(when - marks[end]) <= 0.001
        failure = re.search(r"^BENCH FAIL.*$", log, re.M)
        judge(f"{window} window", stopped and start in printed and not moved,
              f"{marks[start]:.3f} to {marks[end]:.3f} ns, the netlist run ended by {how} at {when:.3f} ns"
              + (f", with {', '.join(moved)} away from the RTL run by more than {allowed:.1f} ns" if moved else "")
              + "".join(f", {name} {shift:+.3f} ns from the RTL run" for name, shift in shifts.items()
                        if name not in moved)
              + ("" if start in printed else f", without its {start} mark")
              + (f" ({failure.group(0)})" if failure and not stopped else ""))
        if not stopped:
            continue
        rows, annotated, unannotated, basis = power_table(os.path.join(work, f"{window}_power.log"))
        bases.add(basis)
        share = 100.0 * annotated / (annotated + unannotated) if annotated + unannotated else 0.0
        judge(f"{window} activity", share >= args.least_annotated,
              f"{annotated} of {annotated + unannotated} pins annotated ({share:.1f}%)")
        power[window] = rows
        spares[window] = spare_power(os.path.join(work, f"{window}_power.log"))
    if len(power) < len(WINDOWS):
        return results, None

    # RATIO
    cells = {window: 1000.0 * sum(rows[group][3] for group in CELL_GROUPS) for window, rows in power.items()}
    if cells["full"] <= 0.0:
        raise Failed("the full-load window has no standard-cell power")
    ratio = 100.0 * cells["idle"] / cells["full"]
    judge("idle power", ratio <= args.limit,
          f"{cells['idle']:.3f} mW idle over {cells['full']:.3f} mW at full load, {ratio:.1f}% (limit {args.limit:g}%), "
          "estimate")
    for window, rows in power.items():
        groups = ", ".join(f"{group.lower()} {1000.0 * rows[group][3]:.3f}" for group in CELL_GROUPS + ("Macro",))
        print(f"      {window}: {groups} mW")
    if bases == {"extracted"}:
        basis = "wires extracted from the routed database"
    else:
        basis = "wires estimated from placement and clocks without their tree"
    figures = {}
    for window, found in spares.items():
        if found is None:
            print(f"      {window}: the power run does not count spare cells apart")
        else:
            count, leakage, dynamic = found
            print(f"      {window}: {count} spare cells, inside the groups above, with {leakage:.4f} mW leakage and "
                  f"{dynamic:.4f} mW internal and switching")
            figures[f"spare_leakage_{window}_mw"] = round(leakage, 4)
    print(f"      estimate: standard cells at the typical corner, {basis}; the SRAM macros are left out, and "
          "their typical-only models set the loads and activity around them")
    return results, {"idle_power_pct": round(ratio, 2), "full_cell_power_mw": round(cells["full"], 3),
                     "idle_cell_power_mw": round(cells["idle"], 3), **figures}


def main():
    parser = argparse.ArgumentParser(description="Judge the standard-cell power of an idle gap against full load.")
    parser.add_argument("--work", required=True, help="folder of the power runs")
    parser.add_argument("--limit", type=float, default=15.0, help="most percent of full-load power")
    parser.add_argument("--least-annotated", type=float, default=95.0, help="least percent of pins with activity")
    parser.add_argument("--figures", default=DEFAULT)
    args = parser.parse_args()
    empty = {"idle_power_pct": None, "full_cell_power_mw": None, "idle_cell_power_mw": None}
    try:
        results, figures = check(args)
    except (OSError, Failed, ValueError, KeyError) as error:
        record(args.figures, empty)
        print(f"FAIL  check_idle_power could not run: {error}")
        return 1
    record(args.figures, figures or empty)
    return 0 if report(results) and figures else 1


if __name__ == "__main__":
    sys.exit(main())
