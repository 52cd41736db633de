#!/usr/bin/env python3
"""Compares the registers and cell counts of two gate-level netlists."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_netlist(path):
    """Returns the register names and the cell count of the netlist's modules."""
    with open(path) as handle:
        text = handle.read()
    registers = set()
    cells = 0
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells += 1
        if REGISTER_CELL.match(master):
            registers.add(SYNTHESIS_SUFFIX.sub("", name.lstrip("\\")))
    return registers, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist before the change")
    parser.add_argument("--changed", required=True, help="netlist after the change")
    parser.add_argument("--added", type=int, help="number of registers the change must add")
    parser.add_argument("--removed", type=int, default=0, help="number of registers the change may remove")
    parser.add_argument("--report", help="file for the listing")
    args = parser.parse_args()

    try:
        base_registers, base_cells = read_netlist(args.base)
        changed_registers, changed_cells = read_netlist(args.changed)
    except OSError as error:
        print(f"FAIL  could not run: {error}")
        return 1
    if not base_registers or not changed_registers:
        print("FAIL  could not run: a netlist holds no register")
        return 1

    added = sorted(changed_registers - base_registers)
    removed = sorted(base_registers - changed_registers)
    lines = [
        f"registers: {len(base_registers)} before, {len(changed_registers)} after",
        f"cells: {base_cells} before, {changed_cells} after, {changed_cells - base_cells:+d}",
        f"registers added: {len(added)}",
        *(f"  + {name}" for name in added),
        f"registers removed: {len(removed)}",
        *(f"  - {name}" for name in removed),
    ]

    failed = False
    if args.added is not None and len(added) != args.added:
        lines.append(f"FAIL  {len(added)} registers added, {args.added} expected")
        failed = True
    if len(removed) > args.removed:
        lines.append(f"FAIL  {len(removed)} registers removed, at most {args.removed} expected")
        failed = True
    if not failed:
        lines.append("PASS  register difference")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
