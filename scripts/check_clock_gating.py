#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from figures import DEFAULT, Failed, record, report
from layout_files import components, nets, read_lefs, read_verilog, split_sections, statements, unescape

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE = "spare_"


def read_def(path):
    design = split_sections(path)
    masters = {name: master for name, master, _ in components(design)}
    ports = {}
    for text in statements(design["sections"].get("PINS", "")):
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        if not direction or not net:
            raise Failed(f"port {text.split()[0]} has no DIRECTION or NET")
        ports[unescape(text.split()[0])] = (direction.group(1).lower(), unescape(net.group(1)))
    instances = {unescape(name): (master, {}) for name, master in masters.items()}
    connected = nets(design)
    if not connected:
        raise Failed(f"{path} has no NETS")
    for net, ends in connected.items():
        for instance, pin in ends:
            if instance != "PIN":
                instances[unescape(instance)][1][pin] = unescape(net)
    return ports, instances, {}


def trace(ports, instances, aliases, masters):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in masters:
            raise Failed(f"no LEF gives {master}")
        for pin, net in pins.items():
            if masters[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
    for name, (direction, net) in ports.items():
        if direction == "input":
            drivers.setdefault(net, ("PIN", name))

    memo = {}

    def source(net):
        # The gates between a net and its source, nearest first, and the source
        path = []
        for _ in range(256):
            net = aliases.get(net, net)
            if net in memo:
                gates, end = memo[net]
                return path + gates, end
            driver = drivers.get(net)
            if driver is None:
                return path, f"undriven net {net}"
            name, pin = driver
            if name == "PIN":
                return path, f"port {pin}"
            master, pins = instances[name]
            if GATE.match(master) and pin == "GCLK":
                path.append(name)
                net = pins.get("CLK")
            elif BUFFER.match(master):
                net = pins.get("A")
            else:
                return path, f"{master} {name}"
        return path, "a loop"

    # Spare flops sit with their clock tied low until an ECO uses them, so
    # they are counted apart and kept out of the share.
    flops, spares = {}, 0
    for name, (master, pins) in instances.items():
        if FLOP.match(master) and name.startswith(SPARE):
            spares += 1
        elif FLOP.match(master):
            net = pins.get("CLK")
            if net is None:
                raise Failed(f"flop {name} has no clock net")
            flops[name] = source(net)
            memo.setdefault(net, flops[name])
    if not flops:
        raise Failed("no flops found")
    return flops, spares


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def summarize(label, flops, divider, judge, limit, examples):
    gated = {name: path for name, (path, _) in flops.items() if path}
    share = 100.0 * len(gated) / len(flops)
    halved = [name for name, path in gated.items() if all(divider.match(gate) for gate in path)]
    stopped = 100.0 * (len(gated) - len(halved)) / len(flops)
    judge(f"gated flops ({label})", share >= limit,
          f"{len(gated)} of {len(flops)} flops behind a clock gate ({share:.1f}%, at least {limit:g}%); "
          f"{len(halved)} of them only behind the divider gates, so {stopped:.1f}% behind a gate that can stop")

    by_unit = Counter(unit_of(name) for name in flops)
    ungated = defaultdict(Counter)
    for name, (path, end) in flops.items():
        if not path:
            ungated[unit_of(name)][end] += 1
    for unit in sorted(ungated):
        detail = ", ".join(f"{count} from {end}" for end, count in ungated[unit].most_common())
        print(f"      {label}: {sum(ungated[unit].values())} of {by_unit[unit]} flops in {unit} ungated, {detail}")
        for name in sorted(name for name, (path, _) in flops.items() if not path and unit_of(name) == unit)[:examples]:
            print(f"        {name}")
    for unit, count in sorted(Counter(unit_of(name) for name in halved).items()):
        print(f"      {label}: {count} of {by_unit[unit]} flops in {unit} only behind the divider gates")
    return share


def check(args):
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    masters, _, _ = read_lefs(args.lefs)
    divider = re.compile(args.divider_gates)
    figures = {}
    sources = [("synthesized", args.netlist, read_verilog, "gated_flop_synth_pct")]
    if args.def_file:
        sources.append(("layout", args.def_file, read_def, "gated_flop_pct"))
    for label, path, reader, key in sources:
        flops, spares = trace(*reader(path), masters)
        print(f"      {label}: {spares} spare flops, left out of the share")
        figures[key] = round(summarize(label, flops, divider, judge, args.limit, args.examples), 2)
        figures[f"spare_flops_{label}"] = spares
    return results, figures


def main():
    parser = argparse.ArgumentParser(description="Count the flops whose clock passes through a clock gate.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, default=90.0, help="least percent of flops behind a gate")
    parser.add_argument("--divider-gates", default=r"^u_clocks\.u_(half|rpt)_gate\.",
                        help="pattern of the gates that divide the clock rather than stop it")
    parser.add_argument("--examples", type=int, default=3, help="ungated flops named for each unit")
    parser.add_argument("--figures", default=DEFAULT)
    args = parser.parse_args()
    try:
        results, figures = check(args)
    except (OSError, Failed, ValueError, KeyError) as error:
        record(args.figures, {"gated_flop_synth_pct": None, "gated_flop_pct": None})
        print(f"FAIL  check_clock_gating could not run: {error}")
        return 1
    record(args.figures, figures)
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
