#!/usr/bin/env python3
import argparse
import re
import sys

from figures import Failed, report


def read_def(path):
    # The text before and after the NETS section, and each net's statement as
    # written, keyed by name
    head, tail, nets, order = [], [], {}, []
    part, name, lines = "head", None, []
    with open(path) as handle:
        for line in handle:
            if part == "head":
                head.append(re.sub(r"^NETS \d+ ;$", "NETS ;", line.rstrip("\n")))
                if line.startswith("NETS "):
                    part = "nets"
            elif part == "nets":
                if line.rstrip("\n") == "END NETS":
                    part = "tail"
                    tail.append(line)
                    continue
                if name is None:
                    match = re.match(r"\s*-\s+(\S+)", line)
                    if not match:
                        raise Failed(f"{path}: a net statement does not start with a name: {line.strip()[:80]}")
                    name, lines = match.group(1), []
                lines.append(line)
                if line.rstrip().endswith(";"):
                    if name in nets:
                        raise Failed(f"{path}: net {name} is written twice")
                    nets[name] = "".join(lines)
                    order.append(name)
                    name = None
            else:
                tail.append(line)
    if part != "tail" or name is not None:
        raise Failed(f"{path} has no complete NETS section")
    return "\n".join(head), "".join(tail), nets, order


def check(args):
    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if not changed:
        raise Failed(f"{args.changed} names no net")
    base_head, base_tail, base_nets, base_order = read_def(args.base)
    final_head, final_tail, final_nets, final_order = read_def(args.final)

    results = []
    results.append(("outside the nets", base_head == final_head and base_tail == final_tail,
                    "cells, pins, supply wiring and the rest as in the base" if base_head == final_head
                    and base_tail == final_tail else "the DEF differs from the base outside its NETS section"))

    held = [name for name in final_order if name not in changed]
    differing = [name for name in held if base_nets.get(name) != final_nets[name]]
    results.append(("held nets", not differing,
                    f"{len(held) - len(differing)} of {len(held)} byte for byte as in the base"
                    + (f"; differing: {', '.join(differing[:10])}" if differing else "")))

    missing = [name for name in base_order if name not in final_nets and name not in changed]
    results.append(("base nets kept", not missing,
                    f"{len(base_order)} base nets, {len(missing)} missing and not in the change"
                    + (f": {', '.join(missing[:10])}" if missing else "")))
    return results, {"held_nets": len(held), "held_nets_changed": len(differing)}


def main():
    parser = argparse.ArgumentParser(description="Check that a metal-only ECO leaves every net outside the change "
                                                 "as the base DEF has it.")
    parser.add_argument("--base", required=True, help="routed DEF of the base layout")
    parser.add_argument("--final", required=True, help="routed DEF after the ECO")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--record", help="file that gets the counts, one a line")
    args = parser.parse_args()
    try:
        results, counts = check(args)
    except (OSError, Failed) as error:
        print(f"FAIL  check_held_nets could not run: {error}")
        return 1
    if args.record:
        with open(args.record, "w") as handle:
            handle.writelines(f"{name} {value}\n" for name, value in counts.items())
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
