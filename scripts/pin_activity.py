#!/usr/bin/env python3
import argparse
import re
import sys

from figures import Failed
from layout_files import read_verilog

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Failed("the SAIF file has an unmatched parenthesis")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise Failed("the SAIF file is cut short")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def render(node):
    if isinstance(node, str):
        return node
    return "(" + " ".join(render(item) for item in node) + ")"


def find_scope(root, path):
    node = root
    for name in path:
        found = [item for item in node if isinstance(item, list) and item[:1] == ["INSTANCE"]
                 and len(item) > 1 and unescape(item[1]) == name]
        if not found:
            raise Failed(f"the SAIF file has no instance {name}")
        node = found[0]
    return node


def convert(saif_path, netlist_path, scope, out_path, least):
    with open(saif_path) as handle:
        root = parse(handle.read())
    if root[:1] != ["SAIFILE"]:
        raise Failed(f"{saif_path} is not a SAIF file")
    header = [item for item in root if isinstance(item, list) and item[:1] != ["INSTANCE"]]
    instance = find_scope(root, scope.split("/"))

    activity = {}
    for item in instance:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for net in item[1:]:
                activity[unescape(net[0])] = net[1:]
    if not activity:
        raise Failed(f"the SAIF file has no nets under {scope}")

    _, cells, aliases = read_verilog(netlist_path)
    lines, pins, found = [], 0, 0
    for name, (_, connections) in sorted(cells.items()):
        entries = []
        for pin, net in sorted(connections.items()):
            net = aliases.get(net, net)
            pins += 1
            if net in activity:
                found += 1
                entries.append(f"({escape(pin)} {' '.join(render(value) for value in activity[net])})")
        if entries:
            lines.append(f"(INSTANCE {escape(name)} (NET {' '.join(entries)}))")
    share = 100.0 * found / pins if pins else 0.0
    if share < least:
        raise Failed(f"only {found} of {pins} cell pins ({share:.1f}%) have a net in the SAIF file")

    # The scope's own nets and any module instances under it (the macro
    # models) are kept as the simulator wrote them.
    kept = [render(item) for item in instance[2:]]
    with open(out_path, "w") as handle:
        handle.write("(SAIFILE\n")
        handle.writelines(render(item) + "\n" for item in header)
        for name in scope.split("/"):
            handle.write(f"(INSTANCE {escape(name)}\n")
        handle.writelines(line + "\n" for line in kept + lines)
        handle.write(")\n" * len(scope.split("/")))
        handle.write(")\n")
    return found, pins


def main():
    parser = argparse.ArgumentParser(description="Give each cell pin of a netlist the activity that a SAIF file gives its net.")
    parser.add_argument("--saif", required=True, help="SAIF file of the simulator, by net")
    parser.add_argument("--netlist", required=True, help="the simulated netlist")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as prs_engine_tb/dut")
    parser.add_argument("--out", required=True, help="SAIF file by pin")
    parser.add_argument("--least", type=float, default=95.0, help="least percent of pins that must be found")
    args = parser.parse_args()
    try:
        found, pins = convert(args.saif, args.netlist, args.scope, args.out, args.least)
    except (OSError, Failed, IndexError) as error:
        print(f"pin activity: {error}")
        return 1
    print(f"pin activity: {found} of {pins} cell pins annotated from their nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
