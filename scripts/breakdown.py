#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ("1_setup", "2_floorplan", "3_power_grid", "4_place", "5_cts", "6_global_route", "6_route", "7_eco")
STAGE_LOGS = {"4_place": "4_place.log", "5_cts": "5_cts.log", "6_global_route": "6_route.log"}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
NUMBER = r"([-+0-9.eE]+)"
TOLERANCE = 0.5  # percent

# Classes by the names that each stage gives its cells, as the stage summaries count them
CLASS_NAMES = (
    ("spare", ("spare_",)),
    ("tree", ("clkbuf_", "fe_clk_delay_")),
    ("hold", ("hold", "eco_hold_")),
    ("repair", ("rebuffer", "remap", "load_slew", "max_cap", "split", "wire", "gate_resize")),
    ("ports", ("input", "output", "port_")),
    ("scan", ("scan_",)),
)
CLASSES = ("logic", "taps", "hold", "repair", "tree", "ports", "scan", "spare")
ENDPOINTS = ("scan SI", "SRAM data", "SRAM other", "flop D", "output port", "other")
SRAM_DATA_PINS = ("wd_in", "wdata_in")
REASONS = (
    "design repair in timing-driven placement",
    "slew, capacitance and fanout",
    "tie cell loads",
    "scan enable tree",
    "long wire",
    "setup, rebuffering",
    "setup, load splitting",
    "setup, logic rebuilt",
    "port buffers",
)
POWER_GROUPS = ("clock tree and gates", "registers", "combinational logic", "hold buffers", "repair cells",
                "port buffers", "spare cells", "leakage")


class Failed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def instance_class(name):
    for kind, prefixes in CLASS_NAMES:
        if name.startswith(prefixes):
            return kind
    return "logic"


def counter_of(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else None


# INPUTS
def read_instances(work):
    instances = {}
    for line in read(os.path.join(work, "instances.tsv")).splitlines():
        name, master, kind = line.split("\t")
        instances[plain(name)] = (master, kind)
    if not instances:
        raise Failed("instances.tsv lists no instances")
    return instances


def read_masters(work):
    masters = {}
    for line in read(os.path.join(work, "masters.tsv")).splitlines():
        name, sequential = line.split("\t")
        masters[name] = sequential
    return masters


def read_nets(work):
    drivers, loads = {}, {}
    for line in read(os.path.join(work, "nets.tsv")).splitlines():
        name, driver, sinks = (line.split("\t") + ["", ""])[:3]
        name = plain(name)
        drivers[name] = plain(driver).split()
        loads[name] = plain(sinks).split()
    return drivers, loads


def first_stages(work, final):
    sets = {}
    for stage in STAGES[:-1]:
        sets[stage] = {plain(line) for line in read(os.path.join(work, f"{stage}.names")).splitlines()}
    first = {}
    for name in final:
        first[name] = next((stage for stage in STAGES[:-1] if name in sets[stage]), STAGES[-1])
    lost = {name for names in sets.values() for name in names if name not in final and instance_class(name) == "hold"}
    return first, len(lost)


def power_tables(text, path):
    # Every group table of the session, by the window line before it, in mW
    tables = {}
    for part in re.split(r"^window ", text, flags=re.M)[1:]:
        label = " ".join(part.split("\n", 1)[0].split())
        rows = {}
        for group, *values in re.findall(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[0-9.]+%\s*$",
                                         part, re.M):
            rows[group] = [1000.0 * float(value) for value in values]
        missing = [group for group in CELL_GROUPS + ("Total",) if group not in rows]
        if missing:
            raise Failed(f"{path} has no {', '.join(missing)} row for window {label}")
        tables[label] = rows
    return tables


def cell_total(rows):
    return sum(rows[group][3] for group in CELL_GROUPS)


def read_power(path):
    try:
        entries = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise Failed(f"{path} is not a power report: {error}")
    return {plain(entry["name"]): (1000.0 * entry["internal"], 1000.0 * entry["switching"],
                                   1000.0 * entry["leakage"]) for entry in entries}


def log_counts(build):
    counts = {}
    for stage, log in STAGE_LOGS.items():
        text = read(os.path.join(build, log))
        counts[stage] = {
            "hold_inserted": [int(n) for n in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text)],
            "slew_violations": sum(int(n) for n in re.findall(r"RSZ-0034\] Found (\d+) slew violations", text)),
            "capacitance_violations": sum(int(n) for n in re.findall(r"RSZ-0036\] Found (\d+) capacitance", text)),
            "fanout_violations": sum(int(n) for n in re.findall(r"RSZ-0037\] Found (\d+) fanout", text)),
            "length_violations": sum(int(n) for n in re.findall(r"RSZ-0035\] Found (\d+) long wires", text)),
            "design_buffers": sum(int(n) for n in re.findall(r"RSZ-0038\] Inserted (\d+) buffers", text)),
            "setup_buffers": sum(int(n) for n in re.findall(r"RSZ-0040\] Inserted (\d+) buffers", text)),
            "setup_removed": sum(int(n) for n in re.findall(r"RSZ-0059\] Removed (\d+) buffers", text)),
        }
    route = read(os.path.join(build, "reports", "7_eco_route.txt"))
    match = re.search(r"^eco_hold_buffers (\d+)", route, re.M)
    if not match:
        raise Failed("7_eco_route.txt gives no eco_hold_buffers")
    counts["7_eco"] = {"hold_inserted": [int(match.group(1))]}
    for stage in ("4_place", "5_cts", "6_global_route"):
        if not counts[stage]["hold_inserted"]:
            raise Failed(f"the {stage} log reports no hold repair")
    return counts


# CLASSES
def classify(instances, masters):
    classes = {}
    for name, (master, kind) in instances.items():
        if kind == "macro":
            continue
        if kind == "tap":
            classes[name] = "taps"
        elif kind == "cell":
            if masters.get(master, "-") == "-":
                raise Failed(f"{name} is a {master}, which no library describes")
            classes[name] = instance_class(name)
        else:
            raise Failed(f"{name} is of an unknown kind {kind}")
    return classes


def summary_check(build, classes):
    text = read(os.path.join(build, "reports", "7_eco_summary.txt"))
    placed = re.search(r"^placed_instances without_macros (\d+)", text, re.M)
    listed = re.search(r"^instance_classes (.*)$", text, re.M)
    if not placed or not listed:
        raise Failed("7_eco_summary.txt gives no placed instances or classes")
    words = listed.group(1).split()
    stage = {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    counted = Counter(classes.values())
    # The stage counts its spares on a line of their own, apart from the placed
    # instances; a summary without that line counts them as logic.
    spares = re.search(r"^spares (\d+)$", text, re.M)
    problems = []
    if "spare" in stage:
        placed_here = len(classes)
    elif spares:
        if counted.get("spare", 0) != int(spares.group(1)):
            problems.append(f"spare {counted.get('spare', 0)} against the stage's {spares.group(1)}")
        placed_here = len(classes) - counted.pop("spare", 0)
    else:
        counted["logic"] += counted.pop("spare", 0)
        placed_here = len(classes)
    if int(placed.group(1)) != placed_here:
        problems.append(f"placed {placed_here} against the stage's {placed.group(1)}")
    for kind, number in stage.items():
        if counted.get(kind, 0) != number:
            problems.append(f"{kind} {counted.get(kind, 0)} against the stage's {number}")
    if problems:
        raise Failed("the count differs from the ECO stage summary: " + ", ".join(problems))


# HOLD ENDPOINTS
def pin_class(pin, instances, masters):
    if pin.startswith("<"):
        return "output port"
    inst, port = pin.rsplit("/", 1)
    port = port.split("[")[0]
    master, kind = instances[inst]
    if kind == "macro":
        return "SRAM data" if port in SRAM_DATA_PINS else "SRAM other"
    if masters.get(master) == "1" and not master.startswith("ICG"):
        if port == "SI":
            return "scan SI"
        if port == "D":
            return "flop D"
    return "other"


def hold_endpoints(instances, masters, classes, drivers, loads):
    # A chain runs on through hold buffers and through any buffer or inverter
    # (a scan path leaves a QN output through one), and ends at every other
    # pin. A buffer whose chain ends at pins of several classes takes the first
    # class in ENDPOINTS order.
    outputs = {}
    for net, pins in drivers.items():
        for pin in pins:
            outputs.setdefault(pin.rsplit("/", 1)[0], net)
    result, mixed = {}, 0
    for name, kind in classes.items():
        if kind != "hold":
            continue
        ends, seen, queue = set(), set(), [name]
        while queue:
            buffer = queue.pop()
            if buffer in seen:
                continue
            seen.add(buffer)
            net = outputs.get(buffer)
            if (net is None or not loads.get(net)) and classes.get(buffer) == "hold":
                raise Failed(f"hold buffer {buffer} drives nothing")
            if net is None or not loads.get(net):
                ends.add("other")
                continue
            for pin in loads[net]:
                inst = pin.rsplit("/", 1)[0]
                if not pin.startswith("<") and (classes.get(inst) == "hold"
                                                 or instances[inst][0].startswith(("BUF", "INV"))):
                    queue.append(inst)
                else:
                    ends.add(pin_class(pin, instances, masters))
        if not ends:
            raise Failed(f"the chain of hold buffer {name} has no endpoint")
        if len(ends) > 1:
            mixed += 1
        result[name] = next(end for end in ENDPOINTS if end in ends)
    return result, mixed


# REPAIR REASONS
def buffer_tree(start_net, instances, classes, loads, outputs_of):
    # Buffers and inverters of the layout fed from one net, through each other
    found, queue = set(), [start_net]
    while queue:
        net = queue.pop()
        for pin in loads.get(net, []):
            if pin.startswith("<"):
                continue
            inst = pin.rsplit("/", 1)[0]
            master = instances[inst][0]
            if inst in found or classes.get(inst) not in ("repair", "ports") or not master.startswith(("BUF", "INV")):
                continue
            found.add(inst)
            queue.extend(outputs_of.get(inst, []))
    return found


def repair_reasons(instances, classes, first, drivers, loads):
    outputs_of = defaultdict(list)
    for net, pins in drivers.items():
        for pin in pins:
            outputs_of[pin.rsplit("/", 1)[0]].append(net)
    scan_enable = set()
    tie = set()
    for net, pins in drivers.items():
        for pin in pins:
            if pin == "<scan_en>":
                scan_enable |= buffer_tree(net, instances, classes, loads, outputs_of)
            elif not pin.startswith("<") and instances[pin.rsplit("/", 1)[0]][0].startswith("TIE"):
                tie |= buffer_tree(net, instances, classes, loads, outputs_of)

    # Within a session the names share one counter, so a stage's own design
    # repair (named load_slew) divides what timing-driven placement buffered
    # before it from what setup repair buffered after it.
    design_start = {}
    for name, kind in classes.items():
        if name.startswith("load_slew"):
            stage = first[name]
            design_start[stage] = min(design_start.get(stage, counter_of(name)), counter_of(name))

    reasons = {}
    for name, kind in classes.items():
        if kind not in ("repair", "ports"):
            continue
        stage = first[name]
        if name in scan_enable:
            reason = "scan enable tree"
        elif kind == "ports":
            reason = "port buffers"
        elif name in tie:
            reason = "tie cell loads"
        elif name.startswith(("load_slew", "max_cap")):
            reason = "slew, capacitance and fanout"
        elif name.startswith("wire"):
            reason = "long wire"
        elif name.startswith("split"):
            reason = "setup, load splitting"
        elif name.startswith(("remap", "gate_resize")):
            reason = "setup, logic rebuilt"
        elif name.startswith("rebuffer"):
            if stage == "4_place" and stage in design_start and counter_of(name) < design_start[stage]:
                reason = "design repair in timing-driven placement"
            elif stage == "4_place" and stage not in design_start:
                raise Failed(f"{name}: the placement stage has no design repair buffer to date it by")
            else:
                reason = "setup, rebuffering"
        else:
            raise Failed(f"no repair reason for {name}")
        reasons[name] = reason
    return reasons


# POWER
def power_groups(classes, instances, masters, clock_cells, power):
    groups = {group: 0.0 for group in POWER_GROUPS}
    group_of = {}
    for name, kind in classes.items():
        if kind == "taps":
            continue
        if name not in power:
            raise Failed(f"the power report has no entry for {name}")
        internal, switching, leakage = power[name]
        if kind == "spare":
            group = "spare cells"
        elif name in clock_cells:
            group = "clock tree and gates"
        elif kind == "hold":
            group = "hold buffers"
        elif kind == "repair":
            group = "repair cells"
        elif kind == "ports":
            group = "port buffers"
        elif masters.get(instances[name][0]) == "1":
            group = "registers"
        else:
            group = "combinational logic"
        group_of[name] = group
        groups[group] += internal + switching
        groups["leakage"] += leakage
    return groups, group_of


def clock_breakdown(group_of, classes, instances, masters, power, unwired, clock_pins, drivers, loads):
    parts = {"tree buffers": [0.0, 0.0, 0.0], "clock gates": [0.0, 0.0, 0.0], "other clock cells": [0.0, 0.0, 0.0]}
    leaf = {"pins": 0.0, "wires": 0.0}
    trunk = {"pins": 0.0, "wires": 0.0}
    outputs = {}
    for net, pins in drivers.items():
        for pin in pins:
            outputs.setdefault(pin.rsplit("/", 1)[0], []).append(net)
    for name, group in group_of.items():
        if group != "clock tree and gates":
            continue
        master = instances[name][0]
        if classes[name] == "tree":
            part = "tree buffers"
        elif master.startswith("ICG"):
            part = "clock gates"
        else:
            part = "other clock cells"
        internal, switching, leakage = power[name]
        parts[part][0] += internal
        parts[part][1] += switching
        parts[part][2] += leakage
        if name not in unwired:
            raise Failed(f"the power report without wires has no entry for {name}")
        extra = switching - unwired[name][1]
        is_leaf = any(masters.get(instances[pin.rsplit("/", 1)[0]][0]) == "1"
                      and not instances[pin.rsplit("/", 1)[0]][0].startswith("ICG")
                      for net in outputs.get(name, []) for pin in loads.get(net, []) if not pin.startswith("<"))
        side = leaf if is_leaf else trunk
        side["pins"] += unwired[name][1]
        side["wires"] += extra
    registers = [name for name, group in group_of.items() if group == "registers"]
    missing = [name for name in registers if name not in clock_pins and masters.get(instances[name][0]) == "1"]
    if missing:
        raise Failed(f"the clock-pin power report has no entry for {missing[0]} and {len(missing) - 1} more")
    by_master = defaultdict(lambda: [0, 0.0])
    for name in registers:
        if name in clock_pins:
            by_master[instances[name][0]][0] += 1
            by_master[instances[name][0]][1] += clock_pins[name][0]
    register_clock = sum(value for count, value in by_master.values())
    return parts, leaf, trunk, register_clock, by_master


# REPORT
def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, "  " + "  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                                      for i, (cell, width) in enumerate(zip(header, widths)))]
    for row in rows:
        lines.append("  " + "  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                                      for i, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def build_report(args):
    work, build = args.work, args.build
    instances = read_instances(work)
    masters = read_masters(work)
    drivers, loads = read_nets(work)
    classes = classify(instances, masters)
    cells = [name for name, kind in classes.items() if kind not in ("taps", "spare")]
    slvt = sum(1 for name in cells if instances[name][0].endswith("_SL"))
    summary_check(build, classes)
    first, hold_lost = first_stages(work, classes)
    logs = log_counts(build)
    figures = {"build": os.path.abspath(build)}
    out = []

    # PLACED INSTANCES
    counted = Counter(classes.values())
    figures["placed_instances"] = len(classes)
    figures["classes"] = {kind: counted.get(kind, 0) for kind in CLASSES}
    figures["slvt_share_pct"] = round(100.0 * slvt / len(cells), 2)
    rows = [[kind, f"{counted.get(kind, 0):,}"] for kind in CLASSES] + [["placed without macros and fill",
                                                                         f"{len(classes):,}"]]
    out.append(table("Placed instances by class (names as the stage summaries count them)",
                     ["class", "instances"], rows))
    out.append(f"SLVT share: {slvt:,} of {len(cells):,} cells, {100.0 * slvt / len(cells):.2f}% (taps, fill and "
               "spare cells excluded)\n")

    # HOLD BUFFERS
    holds = [name for name, kind in classes.items() if kind == "hold"]
    by_stage = Counter(first[name] for name in holds)
    ends, mixed = hold_endpoints(instances, masters, classes, drivers, loads)
    rows = []
    for stage in STAGES:
        if by_stage.get(stage) or stage in logs:
            inserted = logs.get(stage, {}).get("hold_inserted", [])
            rows.append([stage, f"{by_stage.get(stage, 0):,}", " + ".join(str(n) for n in inserted) or "-",
                         inserted[-1] if inserted else "-"])
    rows.append(["all", f"{len(holds):,}", "", sum(logs[stage]["hold_inserted"][-1] for stage in logs)])
    out.append(table("Hold buffers by the first database that holds them", ["stage", "buffers", "log: inserted",
                                                                             "log: last repair"], rows))
    cross = Counter((first[name], ends[name]) for name in holds)
    stages_with = [stage for stage in STAGES if by_stage.get(stage)]
    rows = [[end] + [f"{cross.get((stage, end), 0):,}" for stage in stages_with]
            + [f"{sum(cross.get((stage, end), 0) for stage in stages_with):,}"] for end in ENDPOINTS]
    out.append(table("Hold buffers by the endpoint pin that their chain ends at", ["endpoint"] + stages_with + ["all"],
                     rows))
    out.append("A hold buffer is a cell named hold* (any repair_timing call) or eco_hold_* (the ECO stage). Its "
               "stage is the first database of the build that holds it.\n")
    out.append(f"Hold buffers of an earlier database that the routed one lacks: {hold_lost}.\n")
    if mixed:
        out.append(f"{mixed} hold buffers end at pins of more than one class and are counted by the first class "
                   "in the table's order.\n")
    figures["hold_buffers"] = {"total": len(holds), "by_stage": {stage: by_stage.get(stage, 0) for stage in stages_with},
                               "by_endpoint": {end: sum(cross.get((stage, end), 0) for stage in stages_with)
                                               for end in ENDPOINTS},
                               "several_endpoint_classes": mixed, "removed_after_insertion": hold_lost,
                               "log_last_repair": {stage: logs[stage]["hold_inserted"][-1] for stage in logs},
                               "log_inserted": {stage: sum(logs[stage]["hold_inserted"]) for stage in logs}}

    # REPAIR CELLS
    reasons = repair_reasons(instances, classes, first, drivers, loads)
    cross = Counter((first[name], reason) for name, reason in reasons.items())
    stages_with = [stage for stage in STAGES if any(cross.get((stage, reason)) for reason in REASONS)]
    rows = [[reason] + [f"{cross.get((stage, reason), 0):,}" for stage in stages_with]
            + [f"{sum(cross.get((stage, reason), 0) for stage in stages_with):,}"] for reason in REASONS]
    out.append(table("Repair and port cells by reason and by the first database that holds them",
                     ["reason"] + stages_with + ["all"], rows))
    rows = []
    for stage, counts in logs.items():
        if stage == "7_eco":
            continue
        rows.append([stage, counts["slew_violations"], counts["capacitance_violations"], counts["fanout_violations"],
                     counts["length_violations"], counts["design_buffers"], counts["setup_buffers"],
                     counts["setup_removed"]])
    out.append("Reasons: port and scan enable buffers by net analysis (buffers and inverters fed from a port or "
               "from scan_en), tie cell loads likewise; load_slew* is design repair, which the stage logs split into "
               "slew, capacitance and fanout; rebuffer* of the placement stage numbered below its first load_slew* "
               "come from timing-driven global placement, later ones from setup repair; remap* are cones rebuilt "
               "by setup repair; wire* and split* would be long-wire and load-splitting buffers.\n")
    out.append(table("Repair summaries of the stage logs", ["stage", "slew", "cap", "fanout", "length", "design bufs",
                                                            "setup bufs", "setup removed"], rows))
    figures["repair_cells"] = {reason: sum(cross.get((stage, reason), 0) for stage in stages_with) for reason in REASONS}

    # POWER
    log_path = os.path.join(work, "power.log")
    tables = power_tables(read(log_path), log_path)
    for label in ("full pins", "idle pins", "full wires"):
        if label not in tables:
            raise Failed(f"{log_path} has no power table for window {label}")
    reference = power_tables("window full pins\n" + read(args.reference), args.reference)["full pins"]
    power = read_power(os.path.join(work, "power_full.json"))
    wired = read_power(os.path.join(work, "power_full_wires.json"))
    clock_pins = read_power(os.path.join(work, "power_full_clock_pins.json"))
    clock_cells = {plain(line) for line in read(os.path.join(work, "clock_cells.txt")).split()}
    groups, group_of = power_groups(classes, instances, masters, clock_cells, wired)
    total = cell_total(tables["full wires"])
    check_total = cell_total(reference)
    grouped = sum(groups.values())
    for label, value in (("this session's report", total), ("check-idle-power", check_total)):
        if abs(grouped - value) > TOLERANCE / 100.0 * value:
            raise Failed(f"the power groups sum to {grouped:.3f} mW, {label} gives {value:.3f} mW")
    rows = [[group, f"{value:.3f}", f"{100.0 * value / grouped:.1f}%"] for group, value in groups.items()]
    rows.append(["sum", f"{grouped:.3f}", ""])
    out.append(table("Standard-cell power at full load by group, mW (TT, internal and switching; leakage apart)",
                     ["group", "mW", "share"], rows))
    spares = [name for name, kind in classes.items() if kind == "spare"]
    spare_leakage = sum(wired[name][2] for name in spares)
    out.append(f"Spare cells: {len(spares):,}, with {groups['spare cells']:.3f} mW internal and switching (inputs "
               f"tied) and {spare_leakage:.4f} mW of the leakage row.\n")
    figures["spare_cells"] = {"count": len(spares), "dynamic_mw": round(groups["spare cells"], 4),
                              "leakage_mw": round(spare_leakage, 4)}
    out.append(f"Total of the power report {total:.3f} mW, check-idle-power {check_total:.3f} mW (estimate, the "
               f"SRAMs have typical-only models); clock group {tables['full wires']['Clock'][3]:.3f} mW.\n")
    out.append(f"Idle window: {cell_total(tables['idle pins']):.3f} mW. Without the wires' capacitance, as the "
               f"idle-power check read release 1.0, the full-load window gives {cell_total(tables['full pins']):.3f} mW.\n")

    parts, leaf, trunk, register_clock, by_master = clock_breakdown(group_of, classes, instances, masters, wired, power,
                                                         clock_pins, drivers, loads)
    clock_sum = sum(sum(values) for values in parts.values())
    if abs(clock_sum - tables["full wires"]["Clock"][3]) > TOLERANCE / 100.0 * tables["full wires"]["Clock"][3]:
        raise Failed(f"the clock cells sum to {clock_sum:.3f} mW, the report's clock group is "
                     f"{tables['full wires']['Clock'][3]:.3f} mW")
    rows = [[part, f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[2]:.3f}", f"{sum(values):.3f}"]
            for part, values in parts.items()]
    rows.append(["clock group", f"{sum(v[0] for v in parts.values()):.3f}", f"{sum(v[1] for v in parts.values()):.3f}",
                 f"{sum(v[2] for v in parts.values()):.3f}", f"{clock_sum:.3f}"])
    out.append(table("Clock group at full load, mW", ["cells", "internal", "switching", "leakage", "total"], rows))
    levers = {
        "register clock pins (internal, in the registers group)": register_clock,
        "tree buffers, internal": parts["tree buffers"][0],
        "leaf nets, pin switching": leaf["pins"],
        "upper tree nets, pin switching": trunk["pins"],
        "clock gates, internal": parts["clock gates"][0],
        "leaf nets, wire switching": leaf["wires"],
        "upper tree nets, wire switching": trunk["wires"],
    }
    rows = [[name, f"{value:.3f}"] for name, value in sorted(levers.items(), key=lambda item: -item[1])]
    out.append(table("Clock power by where it is spent, mW", ["part", "mW"], rows))
    largest = max(levers, key=levers.get)
    out.append(f"Largest lever: {largest}, {levers[largest]:.3f} mW.\n")
    rows = [[master, f"{count:,}", f"{value:.3f}", f"{1000.0 * value / count:.3f}"]
            for master, (count, value) in sorted(by_master.items(), key=lambda item: -item[1][1])[:8]]
    out.append(table("Register clock-pin power by cell, the eight largest", ["cell", "registers", "mW", "uW each"],
                     rows))

    figures["power_mw"] = {group: round(value, 3) for group, value in groups.items()}
    figures["power_mw"]["total"] = round(total, 3)
    figures["power_mw"]["check_idle_power_total"] = round(check_total, 3)
    figures["power_mw"]["idle_total"] = round(cell_total(tables["idle pins"]), 3)
    figures["power_mw"]["total_without_wires"] = round(cell_total(tables["full pins"]), 3)
    figures["clock_mw"] = {part: [round(value, 3) for value in values] for part, values in parts.items()}
    figures["clock_mw"]["group"] = round(clock_sum, 3)
    figures["clock_levers_mw"] = {name: round(value, 3) for name, value in levers.items()}
    figures["clock_largest_lever"] = largest
    figures["register_clock_pins_by_cell_mw"] = {master: round(value, 3) for master, (count, value) in by_master.items()}
    return "\n".join(out), figures


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells by class and the power by group.")
    parser.add_argument("--work", required=True, help="folder of the layout sessions' dumps")
    parser.add_argument("--build", required=True, help="layout build folder (stage logs and reports)")
    parser.add_argument("--reference", required=True, help="full-load power log of check-idle-power")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    try:
        text, figures = build_report(args)
    except (OSError, Failed, ValueError, KeyError) as error:
        print(f"FAIL  breakdown could not run: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    print(text)
    print(f"PASS  breakdown: {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
