#!/usr/bin/env python3
import argparse
import collections
import os
import sys

SETUP_CORNER = "SS"
MOVE_LIMIT = 0.1  # ps
MODES = ("func", "shift")
STEPS = ("patch", "global", "detailed", "splice", "compare")


def read_facts(eco):
    facts = {}
    spares = []
    for step in STEPS:
        name = os.path.join(eco, "reports", f"metal_eco_{step}.txt")
        if not os.path.exists(name):
            sys.exit(f"metal ECO report: {name} is missing")
        with open(name) as source:
            for line in source:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "spare_used":
                    spares.append(fields[1:4])
                else:
                    facts[fields[0]] = fields[1:]
    return facts, spares


def read_table(name):
    groups = {}
    endpoints = {}
    with open(name) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            values = [None if value == "-" else float(value) for value in fields[2:4]]
            if fields[0] == "group":
                groups[fields[1]] = values
            elif fields[0] == "endpoint":
                endpoints[fields[1]] = values
    return groups, endpoints


def corners_of(eco):
    found = set()
    for name in os.listdir(os.path.join(eco, "timing")):
        parts = name[:-4].split("_") if name.endswith(".txt") else []
        if len(parts) == 3 and parts[0] == "base" and parts[1] in MODES:
            found.add(parts[2])
    order = ["SS", "TT", "FF"]
    return sorted(found, key=lambda corner: order.index(corner) if corner in order else len(order))


def text(value):
    return "-" if value is None else f"{value:.1f}"


def change(before, after):
    if before is None or after is None:
        return "-"
    return f"{after - before:+.1f}"


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def main():
    parser = argparse.ArgumentParser(description="Report of a metal-only ECO against its base layout.")
    parser.add_argument("--eco", required=True, help="build folder of the ECO")
    parser.add_argument("--base", required=True, help="routed DEF of the base layout")
    parser.add_argument("--map-report", help="report of the mapping step, copied in when it exists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--setup-floor", type=float, required=True, help="ps of setup at SS in both modes")
    parser.add_argument("--hold-floor", type=float, required=True, help="ps of hold at every corner in both modes")
    arguments = parser.parse_args()

    facts, spares = read_facts(arguments.eco)
    corners = corners_of(arguments.eco)
    if SETUP_CORNER not in corners:
        sys.exit(f"metal ECO report: no timing at {SETUP_CORNER} in {arguments.eco}/timing")

    lines = []
    failures = []
    lines.append("Metal-only ECO")
    lines.append(f"layout {arguments.eco}/final.def against {arguments.base}")
    lines.append("")

    # ROUTING
    lines.append("ROUTING")
    longest = facts.get("longest_new_net", ["-", "0"])
    rows = [
        ("nets rerouted", facts["nets_rerouted"][0]),
        ("router violations", facts["router_violations"][0]),
        ("antenna violations", f"{facts['antenna_violations'][0]} after {facts['antenna_rounds'][0]} repair rounds"),
        ("unrouted nets", facts["unrouted_nets"][0]),
        ("held nets", f"{facts['held_nets'][0]}, {facts['held_nets_changed'][0]} differing from the base"),
        ("longest new net", f"{longest[0]}, {float(longest[1]):.1f} um"),
        ("global route", f"{facts['global_route_s'][0]} s"),
        ("detailed route", f"{facts['detailed_route_s'][0]} s"),
    ]
    lines += [f"  {name:20s} {value}" for name, value in rows]
    if int(facts["router_violations"][0]) or int(facts["antenna_violations"][0]) or int(facts["held_nets_changed"][0]):
        failures.append("routing left violations or changed held wiring")
    lines.append("")

    # SPARES
    lines.append("SPARES USED")
    if spares:
        by_type = collections.Counter(kind for island, kind, instance in spares)
        by_island = collections.Counter(island for island, kind, instance in spares)
        lines.append("  by type:   " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())))
        lines.append("  by island: " + ", ".join(f"{island} {count}" for island, count in sorted(by_island.items())))
        lines += [f"  {island:6s} {kind:6s} {instance}" for island, kind, instance in sorted(spares)]
    else:
        lines.append("  none")
    if arguments.map_report:
        if os.path.exists(arguments.map_report):
            lines.append(f"  mapping report {arguments.map_report}:")
            with open(arguments.map_report) as source:
                lines += ["    " + line.rstrip() for line in source if line.strip()]
        else:
            lines.append(f"  mapping report {arguments.map_report} not found")
    lines.append("")

    # SLACK BY GROUP
    tables = {}
    for side in ("base", "trial"):
        for mode in MODES:
            for corner in corners:
                name = os.path.join(arguments.eco, "timing", f"{side}_{mode}_{corner}.txt")
                if not os.path.exists(name):
                    sys.exit(f"metal ECO report: {name} is missing")
                tables[side, mode, corner] = read_table(name)

    lines.append("SLACK BY GROUP (ps, base -> trial)")
    lines.append(f"  {'mode':6s} {'corner':6s} {'group':10s} {'setup':>8s} {'':>8s} {'change':>7s}"
                 f" {'hold':>8s} {'':>8s} {'change':>7s}")
    for mode in MODES:
        for corner in corners:
            base_groups = tables["base", mode, corner][0]
            trial_groups = tables["trial", mode, corner][0]
            for group in sorted(set(base_groups) | set(trial_groups)):
                before = base_groups.get(group, [None, None])
                after = trial_groups.get(group, [None, None])
                lines.append(f"  {mode:6s} {corner:6s} {group:10s} {text(before[0]):>8s} {text(after[0]):>8s}"
                             f" {change(before[0], after[0]):>7s} {text(before[1]):>8s} {text(after[1]):>8s}"
                             f" {change(before[1], after[1]):>7s}")
    lines.append("")

    # FLOORS
    lines.append("FLOORS")
    for mode in MODES:
        for corner in corners:
            groups = tables["trial", mode, corner][0]
            hold = worst(values[1] for values in groups.values())
            checks = [("hold", hold, arguments.hold_floor)]
            if corner == SETUP_CORNER:
                checks.insert(0, ("setup", worst(values[0] for values in groups.values()), arguments.setup_floor))
            for check, slack, floor in checks:
                verdict = "pass" if slack is not None and slack >= floor else "FAIL"
                lines.append(f"  {mode:6s} {corner:6s} {check:6s} {text(slack):>8s} ps, floor {floor} ps: {verdict}")
                if verdict != "pass":
                    failures.append(f"{check} in {mode} mode at {corner} is {text(slack)} ps, under {floor} ps")
    lines.append("")

    # ENDPOINTS
    lines.append(f"ENDPOINTS WHOSE SLACK MOVED BY MORE THAN {MOVE_LIMIT} PS (base -> trial)")
    lines.append(f"  {'mode':6s} {'corner':6s} {'check':6s} {'base':>8s} {'trial':>8s} {'change':>7s}  endpoint")
    moved = 0
    for mode in MODES:
        for corner in corners:
            base_endpoints = tables["base", mode, corner][1]
            trial_endpoints = tables["trial", mode, corner][1]
            for endpoint in sorted(set(base_endpoints) | set(trial_endpoints)):
                before = base_endpoints.get(endpoint, [None, None])
                after = trial_endpoints.get(endpoint, [None, None])
                for index, check in enumerate(("setup", "hold")):
                    old, new = before[index], after[index]
                    if old is None and new is None:
                        continue
                    if old is not None and new is not None and abs(new - old) <= MOVE_LIMIT:
                        continue
                    moved += 1
                    lines.append(f"  {mode:6s} {corner:6s} {check:6s} {text(old):>8s} {text(new):>8s}"
                                 f" {change(old, new):>7s}  {endpoint}")
    if not moved:
        lines.append("  none")
    lines.append("")

    lines.append("VERDICT")
    lines += [f"  {failure}" for failure in failures] or ["  pass"]
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    print(f"metal ECO report: {moved} endpoint slacks moved, {len(failures)} failures, written to {arguments.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
