#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

# OpenSTA's warnings for an SDC object that matches nothing, and for a command
# left with an empty list
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
UPRIGHT = {"R0", "MY", "MX", "R180"}
HELD = {"FIRM", "LOCKED", "FIXED", "COVER"}


class Failed(Exception):
    pass


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            rows.append((key, reason.strip()))
    return rows


def pending_reason(rows, name, check, item):
    for key, reason in rows:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, ":".join(parts[2:])):
            return reason or key
    return None


def read_lines(path, what):
    if not os.path.exists(path):
        raise Failed(f"{what} {path} is missing")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def check(args):
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    summary = read_lines(os.path.join(args.reports, f"{args.stage}_summary.txt"), "summary")
    facts = read_lines(os.path.join(args.reports, f"{args.stage}_checks.txt"), "check list")
    pending = read_pending(args.pending)

    # SLACK
    # Setup is judged at every corner that the summary gives. Hold waits for the
    # clock tree, since ideal clocks give it no meaning.
    setups = [words for words in summary if words[0] == "setup" and len(words) >= 6]
    if not setups:
        raise Failed("the summary has no setup lines")
    for words in setups:
        clock, worst, total, count = words[1], float(words[3]), float(words[4]), int(words[5])
        detail = f"WNS {worst:.1f} ps, TNS {total:.1f} ps, {count} failing endpoints at the {words[2]} corner"
        if worst >= 0.0:
            judge(f"setup {clock}", True, detail)
            continue
        reason = pending_reason(pending, args.name, "slack", f"setup/{args.mode}/{args.corner}")
        judge(f"setup {clock}", reason is not None,
              detail + (f", listed as pending: {reason}" if reason else ", not listed as pending"))

    # HOLD AND ROUTING
    # Hold means something once the clock tree is built, so it is judged then at
    # every corner that the summary gives, which must include the fast one.
    # Router violations are judged where the stage has routed.
    holds = [words for words in summary if words[0] == "hold" and len(words) >= 6]
    for words in holds if args.hold else []:
        clock, worst, total, count = words[1], float(words[3]), float(words[4]), int(words[5])
        detail = f"WNS {worst:.1f} ps, TNS {total:.1f} ps, {count} failing endpoints at the {words[2]} corner"
        if worst >= 0.0:
            judge(f"hold {clock}", True, detail)
            continue
        reason = pending_reason(pending, args.name, "slack", f"hold/{args.mode}/*")
        judge(f"hold {clock}", reason is not None,
              detail + (f", listed as pending: {reason}" if reason else ", not listed as pending"))
    if args.hold and not any(words[2] == "fast" for words in holds):
        raise Failed("the summary has no hold lines at the fast corner")
    violations = [words for words in summary if words[0] == "router_violations"]
    if args.routed:
        if not violations:
            raise Failed("the summary has no router_violations line")
        count = int(violations[-1][1])
        reason = None if count == 0 else pending_reason(pending, args.name, "routing", "*")
        judge("router violations", count == 0 or reason is not None,
              f"{count} violations" + (f", listed as pending: {reason}" if reason else ""))
        routed = [words for words in facts if words[0] == "routed_nets"]
        if not routed:
            raise Failed("the check list has no routed_nets line")
        unrouted = [words[1] for words in facts if words[0] == "unrouted_net"]
        judge("routed nets", not unrouted and int(routed[0][1]) > 0,
              f"{len(unrouted)} of {int(routed[0][1]) + len(unrouted)} signal nets without a wire"
              + (f", such as {unrouted[0]}" if unrouted else ""))

    # CONSTRAINTS
    clock_ports = {words[2] for words in facts if words[0] == "clock_port"}
    unconstrained = [words[1] for words in facts if words[0] == "unconstrained_endpoint" and words[1] not in clock_ports]
    judge("unconstrained endpoints", not unconstrained,
          f"{len(unconstrained)} endpoints, such as {unconstrained[0]}" if unconstrained
          else f"none besides the clock outputs {' '.join(sorted(clock_ports)) or '(none)'}")

    unmatched = []
    for log in args.logs:
        if not os.path.exists(log):
            raise Failed(f"log {log} is missing")
        with open(log, errors="replace") as handle:
            unmatched += [line.strip() for line in handle if UNMATCHED.search(line)]
    judge("constraints match", not unmatched,
          f"{len(unmatched)} warnings, such as {unmatched[0]}" if unmatched else f"no unmatched object in {len(args.logs)} logs")

    # MACROS
    macros = [words for words in facts if words[0] == "macro"]
    if len(macros) != args.macros:
        judge("macro count", False, f"{len(macros)} macros listed, {args.macros} expected")
    for words in macros:
        name, status, orient = words[1:4]
        flags = dict(field.split("=") for field in words[4:])
        faults = []
        if status not in HELD:
            faults.append(f"status {status}")
        if orient not in UPRIGHT:
            faults.append(f"orientation {orient}")
        if flags.get("inside") != "1":
            faults.append("outside the core")
        if flags.get("on_grid") != "1":
            faults.append("off the manufacturing grid")
        if flags.get("overlaps") != "0":
            faults.append(f"overlaps {flags.get('overlaps')} macros")
        if flags.get("supplies", "0") == "0" or flags.get("open_supplies") != "0":
            faults.append(f"{flags.get('open_supplies')} of {flags.get('supplies')} supply pins open")
        judge(f"macro {name}", not faults, ", ".join(faults) if faults else f"{status} {orient}, supplies connected")

    # SUPPLIES
    open_pins = [f"{words[1]}/{words[2]}" for words in facts if words[0] == "open_supply"]
    judge("supply pins", not open_pins,
          f"{len(open_pins)} open, such as {open_pins[0]}" if open_pins else "every supply pin is on its net")
    grids = {words[1]: words[2] for words in facts if words[0] == "grid"}
    for net in ("VDD", "VSS"):
        judge(f"grid {net}", grids.get(net) == "connected", grids.get(net, "not checked"))

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Judge a placed stage of the flow for CI.")
    parser.add_argument("--reports", required=True, help="the stage's report folder")
    parser.add_argument("--stage", required=True, help="stage name, such as 4_place")
    parser.add_argument("--logs", nargs="+", required=True, help="logs of the stages that read the constraints")
    parser.add_argument("--hold", action="store_true", help="judge hold at the fast corner (after the clock tree)")
    parser.add_argument("--routed", action="store_true", help="judge the router's violation count")
    parser.add_argument("--pending", default="tb/pending", help="sign-off's list of open items")
    parser.add_argument("--name", default="prs_engine", help="the design's name in pending keys")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS", help="sign-off's name of the slow corner")
    parser.add_argument("--macros", type=int, default=17, help="macros the design must have")
    args = parser.parse_args()
    try:
        passed = check(args)
    except (OSError, Failed, ValueError, IndexError) as error:
        print(f"FAIL  check_flow could not run: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
