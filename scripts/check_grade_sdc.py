#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import namedtuple
from fractions import Fraction

from figures import Failed, report

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "prs_engine"
STUB = os.path.join("tests", "cases", "grade_sdc", "prs_engine.v")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVOURS = ("LVT", "SLVT")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")
MARK = "grade_sdc:"

# The timer keeps times in single precision, so 4069 ps reads back as
# 4068.999756. A thousandth of a picosecond still tells apart two figures that
# differ in their last 0.01 ps.
TOLERANCE = Fraction(1, 1000)

# FIXED FIGURES
FE_PERIOD = Fraction(4069)
FE_SETUP = Fraction("122.1")
HOLD = Fraction(8)
INGRESS_BUDGET = Fraction(1830)
REPORT_BUDGET = Fraction(740)
HALF_EDGES = (1, 2, 5)
HALF_CLOCKS = (("half_clk", "pin u_clocks.u_half_gate.u_icg/GCLK"), ("rpt_clk", "port rpt_clk"))
RESET_PORTS = ("core_rst_n", "fe_rst_n")

# Buses by clock, direction and budget, with None for the grade's scan budget
PORT_BUDGETS = [
    ("fe_clk", "input", ("ing_valid", "ing_last", "ing_data[*]"), INGRESS_BUDGET),
    ("fe_clk", "output", ("ing_ready",), INGRESS_BUDGET),
    ("rpt_clk", "input", ("rpt_ready",), REPORT_BUDGET),
    ("rpt_clk", "output", ("rpt_valid", "rpt_last", "rpt_data[*]"), REPORT_BUDGET),
    ("core_clk", "input", ("scan_in[*]",), None),
    ("core_clk", "output", ("scan_out[*]",), None),
]

# TIMER SESSION
SESSION = r"""
if {[catch {
    foreach library $libraries { read_liberty $library }
    read_verilog $netlist
    link_design $top
    puts "grade_sdc: reading constraints"
    read_sdc $sdc
    puts "grade_sdc: constraints read"
    write_sdc -digits 6 $written
    # The timer derives a generated clock's waveform only when it first needs
    # it, and a clock report is enough to make it do so.
    with_output_to_variable properties { report_clock_properties }
    foreach port [get_ports *] {
        puts "grade_sdc: port [get_full_name $port] [get_property $port direction]"
    }
    foreach clock [all_clocks] {
        set waveform [lmap edge [$clock waveform] { format %.6f [sta::time_sta_ui $edge] }]
        puts "grade_sdc: clock [get_full_name $clock] [get_property $clock period] $waveform"
    }
} message]} {
    puts "grade_sdc: error [string map [list \n { }] $message]"
    exit 1
}
puts "grade_sdc: done"
"""


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise Failed(f"path {text!r} can't be handed to the timer")
    return "{" + text + "}"


def kit_libraries(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for vt in VT_FLAVOURS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise Failed(f"no {group} {vt} SS Liberty in {folder}")
            libraries += found
    for macro in MACROS:
        path = os.path.join(folder, f"{macro}.lib")
        if not os.path.isfile(path):
            raise Failed(f"{path} is missing")
        libraries.append(path)
    return libraries


def run_timer(args, folder):
    timer = shutil.which(args.timer)
    if not timer:
        raise Failed(f"timer {args.timer} is not on PATH")
    for path in (args.netlist, args.sdc):
        if not os.path.isfile(path):
            raise Failed(f"{path} is missing")
    written = os.path.join(folder, "written.sdc")
    script = os.path.join(folder, "session.tcl")
    libraries = " ".join(tcl_word(path) for path in kit_libraries(args.flow_home))
    with open(script, "w") as handle:
        handle.write(f"set libraries [list {libraries}]\n")
        handle.write(f"set netlist {tcl_word(args.netlist)}\n")
        handle.write(f"set top {TOP}\n")
        handle.write(f"set sdc {tcl_word(args.sdc)}\n")
        handle.write(f"set written {tcl_word(written)}\n")
        handle.write(SESSION)

    # The constraints source constraints/grades.tcl by a relative path, so the
    # timer runs in the project root.
    environment = dict(os.environ, GRADE=args.grade)
    try:
        result = subprocess.run([timer, "-threads", "1", "-no_init", "-no_splash", "-exit", script],
                                cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failed(f"timer session took over {args.timeout} s")
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(f"{MARK} error "):
            raise Failed(f"timer error: {line[len(MARK) + 7:]}")
    if result.returncode != 0 or f"{MARK} done" not in lines:
        tail = " | ".join(lines[-3:]) or "no output"
        raise Failed(f"timer session ended with code {result.returncode} before its end: {tail}")
    if not os.path.isfile(written):
        raise Failed("the timer wrote no constraints")
    with open(written) as handle:
        return lines, handle.read()


# SESSION OUTPUT
def read_session(lines):
    ports = {}
    clocks = {}
    messages = []
    warnings = 0
    phase = "design"
    for line in lines:
        if not line.strip():
            continue
        if not line.startswith(MARK):
            # Kit Liberty and netlist warnings are counted only. Anything the
            # timer says while it reads the constraints is a failure.
            if phase == "design" and line.startswith("Warning"):
                warnings += 1
            else:
                messages.append(line.strip())
            continue
        words = line[len(MARK):].split()
        if words == ["reading", "constraints"]:
            phase = "constraints"
        elif words == ["constraints", "read"]:
            phase = "report"
        elif words[:1] == ["port"] and len(words) == 3:
            ports[words[1]] = words[2]
        elif words[:1] == ["clock"] and len(words) >= 3:
            clocks[words[1]] = {"period": words[2], "waveform": words[3:]}
        elif words != ["done"]:
            messages.append(line.strip())
    if not ports or not clocks:
        raise Failed("the timer listed no ports or no clocks")
    return ports, clocks, messages, warnings


# WRITTEN CONSTRAINTS
GETTERS = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_cells": "cell",
           "get_lib_cells": "lib_cell", "get_nets": "net"}
PATH_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                "-rise_through", "-fall_through", "-comment"}
DELAY_SPEC = ({"-clock", "-reference_pin"},
              {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max", "-min", "-add_delay",
               "-network_latency_included", "-source_latency_included"})
COMMANDS = {
    "create_clock": ({"-name", "-period", "-waveform", "-comment"}, {"-add"}),
    "create_generated_clock": ({"-name", "-source", "-edges", "-edge_shift", "-divide_by", "-multiply_by",
                                "-duty_cycle", "-master_clock", "-comment"}, {"-add", "-invert", "-combinational"}),
    "set_clock_uncertainty": ({"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                              {"-setup", "-hold", "-rise", "-fall"}),
    "set_max_delay": (PATH_OPTIONS, {"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}),
    "set_false_path": (PATH_OPTIONS, {"-setup", "-hold", "-rise", "-fall", "-reset_path"}),
    "set_input_delay": DELAY_SPEC,
    "set_output_delay": DELAY_SPEC,
}

# Commands that hold no figure of the grade
ENVIRONMENT = {"current_design", "set_case_analysis", "set_timing_derate", "set_load", "set_driving_cell",
               "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout",
               "set_propagated_clock"}

NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?$")
Delay = namedtuple("Delay", "direction clock clock_fall sides edges value")
PathDelay = namedtuple("PathDelay", "sources targets through value")


def closing(text, start):
    stack = []
    position = start
    while position < len(text):
        char = text[position]
        if char == "\\":
            position += 2
            continue
        if stack and stack[-1] == "{":
            if char == "{":
                stack.append(char)
            elif char == "}":
                stack.pop()
        elif char in "{[":
            stack.append(char)
        elif char == "]" and stack:
            stack.pop()
        elif char in "]}":
            break
        if not stack:
            return position
        position += 1
    raise Failed(f"unbalanced braces or brackets in: {text}")


def split_words(text):
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] in "{[":
            end = closing(text, position)
            kind = "braced" if text[position] == "{" else "command"
            words.append((kind, text[position + 1:end]))
            position = end + 1
            if position < len(text) and not text[position].isspace():
                raise Failed(f"word runs on after its brace or bracket in: {text}")
            continue
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        word = text[position:end]
        if re.search(r"[][{}\"$\\;]", word):
            raise Failed(f"can't read the word {word!r} in: {text}")
        words.append(("bare", word))
        position = end


def objects(word):
    kind, value = word
    if kind == "bare":
        return [("name", value)]
    if kind == "braced":
        return [("name", name) for name in value.split()]
    words = split_words(value)
    if not words or words[0][0] != "bare":
        raise Failed(f"can't read the object list [{value}]")
    command = words[0][1]
    if command == "list":
        return [found for item in words[1:] for found in objects(item)]
    if command not in GETTERS:
        raise Failed(f"can't read the object list [{value}]")
    names = []
    for item_kind, item in words[1:]:
        if item_kind == "command":
            raise Failed(f"can't read the object list [{value}]")
        names += item.split()
    return [(GETTERS[command], name) for name in names]


def logical_lines(text):
    lines = []
    current = ""
    for raw in text.splitlines():
        if not current and (not raw.strip() or raw.lstrip().startswith("#")):
            continue
        if raw.endswith("\\"):
            current += raw[:-1] + " "
            continue
        lines.append(current + raw)
        current = ""
    if current:
        raise Failed("the written constraints end inside a continued line")
    return lines


def parse_command(line):
    words = split_words(line)
    if not words or words[0][0] != "bare":
        raise Failed(f"can't read the line: {line}")
    command = words[0][1]
    if command in ENVIRONMENT:
        return command, {}, set(), []
    if command not in COMMANDS:
        raise Failed(f"no rule for the command {command} in: {line}")
    valued, flags = COMMANDS[command]
    options = {}
    present = set()
    positional = []
    rest = iter(words[1:])
    for word in rest:
        kind, value = word
        if kind == "bare" and value.startswith("-") and not NUMBER.match(value):
            if value in valued:
                following = next(rest, None)
                if following is None:
                    raise Failed(f"{value} has no value in: {line}")
                options[value] = following
            elif value in flags:
                present.add(value)
            else:
                raise Failed(f"unknown option {value} of {command} in: {line}")
        else:
            positional.append(word)
    return command, options, present, positional


def number(word, line):
    kind, value = word
    if kind != "bare" or not NUMBER.match(value):
        raise Failed(f"expected a number, not {value!r}, in: {line}")
    return value


def names_of(found, kind=None):
    return [name for object_kind, name in found if kind is None or object_kind in (kind, "name")]


def read_written(text):
    constraints = {"clocks": {}, "uncertainty": {}, "max_delays": [], "delays": {}}
    for line in logical_lines(text):
        command, options, present, positional = parse_command(line)
        if command == "create_clock" or command == "create_generated_clock":
            if "-name" not in options or options["-name"][0] != "bare" or len(positional) != 1:
                raise Failed(f"can't read the clock in: {line}")
            constraints["clocks"][options["-name"][1]] = {"command": command, "options": options,
                                                          "flags": present, "targets": objects(positional[0])}
        elif command == "set_clock_uncertainty":
            if options:
                continue
            if len(positional) != 2:
                raise Failed(f"can't read the uncertainty in: {line}")
            value = number(positional[0], line)
            sides = [side for side in ("setup", "hold") if f"-{side}" in present] or ["setup", "hold"]
            for clock in names_of(objects(positional[1]), "clock"):
                for side in sides:
                    constraints["uncertainty"].setdefault((clock, side), []).append(value)
        elif command == "set_max_delay":
            if len(positional) != 1:
                raise Failed(f"can't read the max delay in: {line}")
            through = [key for key in options if "through" in key]
            constraints["max_delays"].append(PathDelay(
                objects(options["-from"]) if "-from" in options else [],
                objects(options["-to"]) if "-to" in options else [],
                through, number(positional[0], line)))
        elif command in ("set_input_delay", "set_output_delay"):
            if len(positional) != 2 or "-clock" not in options:
                raise Failed(f"can't read the port delay in: {line}")
            clock = names_of(objects(options["-clock"]), "clock")
            if len(clock) != 1:
                raise Failed(f"can't read the clock of: {line}")
            delay = Delay(command[4:-6], clock[0], "-clock_fall" in present,
                          [side for side in ("min", "max") if f"-{side}" in present] or ["min", "max"],
                          [edge for edge in ("rise", "fall") if f"-{edge}" in present] or ["rise", "fall"],
                          number(positional[0], line))
            for port in names_of(objects(positional[1]), "port"):
                constraints["delays"].setdefault(port, []).append(delay)
    return constraints


# FIGURES
def show(value):
    value = Fraction(value)
    text = f"{float(value):.6f}".rstrip("0").rstrip(".")
    return text if Fraction(text) == value else str(float(value))


def near(text, expected):
    return abs(Fraction(text) - expected) <= TOLERANCE


def compare(name, expected, values):
    if not values:
        return name, False, f"expected {show(expected)}, not found"
    passed = all(near(value, expected) for value in values)
    return name, passed, f"expected {show(expected)}, read {', '.join(values)}"


def setup_uncertainty(period):
    # 3% of the period, rounded up to 0.01 ps
    return Fraction(math.ceil(period * 3), 100)


def generation_of(entry):
    if entry is None:
        return "not found"
    if entry["command"] != "create_generated_clock":
        return "a primary clock"
    options = entry["options"]
    words = []
    for option in sorted(options):
        if option == "-name":
            continue
        value = options[option][1]
        if option == "-source":
            value = " ".join(names_of(objects(options[option])))
        words.append(f"{option} {{{value}}}" if option == "-edges" else f"{option} {value}")
    words += sorted(entry["flags"])
    words += [f"on {kind} {name}" for kind, name in entry["targets"]]
    return " ".join(words)


def clock_figures(period, session_clocks, constraints):
    results = []
    uncertainty = constraints["uncertainty"]
    written = constraints["clocks"]

    def clock_period(clock, expected):
        found = session_clocks.get(clock)
        return compare(f"{clock} period", expected, [found["period"]] if found else [])

    def margins(clock, setup):
        return [compare(f"{clock} setup uncertainty", setup, uncertainty.get((clock, "setup"), [])),
                compare(f"{clock} hold uncertainty", HOLD, uncertainty.get((clock, "hold"), []))]

    # CORE CLOCK
    results.append(clock_period("core_clk", period))
    results += margins("core_clk", setup_uncertainty(period))

    # HALF-RATE CLOCKS
    # Edge k of core_clk comes k - 1 half periods after the first, so edges 1,
    # 2 and 5 give a rise at 0, a fall half a core period later and a period
    # of two core periods.
    edges = " ".join(str(edge) for edge in HALF_EDGES)
    rise, fall, next_rise = ((edge - 1) * period / 2 for edge in HALF_EDGES)
    for clock, target in HALF_CLOCKS:
        expected = f"-edges {{{edges}}} -source core_clk on {target}"
        read = generation_of(written.get(clock))
        results.append((f"{clock} generation", read == expected, f"expected {expected}, read {read}"))
        results.append(clock_period(clock, next_rise - rise))
        found = session_clocks.get(clock)
        waveform = found["waveform"] if found else []
        passed = len(waveform) == 2 and near(waveform[0], rise) and near(waveform[1], fall)
        results.append((f"{clock} waveform", passed,
                        f"expected {show(rise)} {show(fall)}, read {' '.join(waveform) or 'nothing'}"))
        results += margins(clock, setup_uncertainty(next_rise - rise))

    # FRONT-END CLOCK
    results.append(clock_period("fe_clk", FE_PERIOD))
    results += margins("fe_clk", FE_SETUP)
    return results


def exception_figures(period, constraints):
    results = []
    max_delays = constraints["max_delays"]
    for source, target in (("fe_clk", "core_clk"), ("core_clk", "fe_clk")):
        values = [found.value for found in max_delays
                  if found.sources == [("clock", source)] and found.targets == [("clock", target)]
                  and not found.through]
        results.append(compare(f"{source} to {target} max delay", period, values))
    for port in RESET_PORTS:
        values = [found.value for found in max_delays
                  if ("port", port) in found.sources and not found.targets and not found.through]
        results.append(compare(f"{port} max delay", period, values))
    return results


def bus_members(bus, ports):
    if bus.endswith("[*]"):
        pattern = re.compile(re.escape(bus[:-3]) + r"\[\d+\]")
        return sorted((port for port in ports if pattern.fullmatch(port)),
                      key=lambda port: int(port[port.index("[") + 1:-1]))
    return [bus] if bus in ports else []


def budget_figure(bus, members, ports, delays, direction, side, clock, expected):
    name = f"{bus} {direction} delay -{side}"
    wanted = f"{show(expected)} against {clock}"
    if not members:
        return name, False, f"expected {wanted}, no such port in the netlist"
    read = set()
    off = []
    for port in members:
        entries = [entry for entry in delays.get(port, []) if entry.direction == direction and side in entry.sides]
        sound = ports[port] == direction
        for edge in ("rise", "fall"):
            covering = [entry for entry in entries if edge in entry.edges]
            sound = sound and len(covering) == 1
            for entry in covering:
                read.add(f"{entry.value} against {entry.clock}{' falling' if entry.clock_fall else ''}")
                sound = sound and entry.clock == clock and not entry.clock_fall and near(entry.value, expected)
        if not sound:
            off.append(port)
    count = f"{len(members)} port{'s' if len(members) > 1 else ''}"
    detail = f"expected {wanted}, read {', '.join(sorted(read)) or 'nothing'} on {count}"
    if off:
        named = ", ".join(off[:4]) + (f" and {len(off) - 4} more" if len(off) > 4 else "")
        detail += f", wrong on {named}"
    return name, not off, detail


def port_figures(period, ports, constraints):
    results = []
    for clock, direction, buses, budget in PORT_BUDGETS:
        expected = period / 2 if budget is None else budget
        for bus in buses:
            members = bus_members(bus, ports)
            for side, value in (("max", expected), ("min", Fraction(0))):
                results.append(budget_figure(bus, members, ports, constraints["delays"], direction, side,
                                             clock, value))
    return results


# GRADES
def read_periods(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+core_periods\s+\[dict\s+create\s+([^]]*)\]", text, re.M)
    if not match:
        raise Failed(f"{path} sets no core_periods dict")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise Failed(f"{path} has an odd core_periods dict")
    return {grade: Fraction(period) for grade, period in zip(words[::2], words[1::2])}


def shown(path):
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def check(args):
    periods = read_periods(args.grades)
    if args.grade not in periods:
        raise Failed(f"grade {args.grade} is not in {args.grades} (grades {', '.join(periods)})")
    period = periods[args.grade]
    print(f"grade {args.grade}: core period {show(period)} ps from {shown(args.grades)}")

    with tempfile.TemporaryDirectory() as folder:
        lines, written = run_timer(args, folder)
    ports, session_clocks, messages, warnings = read_session(lines)
    constraints = read_written(written)
    print(f"timer {args.timer} read {shown(args.sdc)} on {shown(args.netlist)} "
          f"({len(ports)} ports, {warnings} warnings from the libraries and netlist)")

    results = [("timer message", False, message) for message in messages]
    results += clock_figures(period, session_clocks, constraints)
    results += exception_figures(period, constraints)
    results += port_figures(period, ports, constraints)
    return results


def main():
    parser = argparse.ArgumentParser(description="Check the timing figures of a speed grade as read by the timer.")
    parser.add_argument("--grade", required=True, help="speed grade, a key of core_periods")
    parser.add_argument("--netlist", default=os.path.join(ROOT, STUB), help="netlist of prs_engine")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--grades", default=os.path.join(ROOT, "constraints", "grades.tcl"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timer", default="sta", help="OpenSTA executable")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the timer session")
    args = parser.parse_args()
    for name in ("netlist", "sdc", "grades"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    try:
        results = check(args)
    except (OSError, Failed, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"FAIL  check_grade_sdc could not run: {error}")
        return 1
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
