#!/usr/bin/env python3
import argparse
import os
import re
import sys

from figures import DEFAULT, Failed, record, report

OUTPUTS = ("ing_ready", "rpt_valid", "rpt_last", "rpt_clk", "scan_out")
HELD_LOW = ("ing_ready", "rpt_valid", "rpt_last")
PHASES = {"periods": 1.480, "high phases": 0.370, "low phases": 0.370}   # shortest allowed, ns
TOLERANCE = 0.0005

NUMBER = r"\d+\.\d+"
OUTPUT = "|".join(OUTPUTS)
HELD = "|".join(HELD_LOW)
KIND = "|".join(PHASES)
LINES = {
    "known": rf"(?P<output>{OUTPUT}) known in (?P<samples>\d+) samples",
    "unknown": rf"(?P<output>{OUTPUT}) unknown in (?P<count>\d+) of (?P<samples>\d+) samples, first at "
               rf"(?P<time>{NUMBER}) ns",
    "unjudged": r"scan_out not judged, the chains are stitched",
    "low": rf"(?P<output>{HELD}) low in all (?P<samples>\d+) samples where it must be low",
    "not low": rf"(?P<output>{HELD}) not low in (?P<count>\d+) of (?P<samples>\d+) samples where it must be low, first at "
            rf"(?P<time>{NUMBER}) ns",
    "phases": rf"rpt_clk (?P<count>\d+) (?P<kind>{KIND}), (?P<short>\d+) shorter than (?P<limit>{NUMBER}) ns, "
              rf"shortest (?P<shortest>{NUMBER}) ns at (?P<time>{NUMBER}) ns",
    "unmeasured": rf"rpt_clk 0 (?P<kind>{KIND}) measured",
    "longest": rf"rpt_clk longest period (?P<length>{NUMBER}) ns",
    "clock known": rf"rpt_clk must be known from (?P<start>{NUMBER}) ns, "
                   rf"(?:never unknown|last unknown at (?P<last>{NUMBER}) ns)",
    "core reset": rf"core reset at (?P<time>{NUMBER}) ns with rpt_valid (?P<valid>[01xz]) after (?P<beats>\d+) beats, "
                  rf"(?:low throughout|last high or unknown at core cycle (?P<cycle>\d+))",
    "responses": r"(?P<good>\d+) of (?P<total>\d+) read-back responses correct",
    "no response": r"read-back after (?P<after>.+) gave (?P<beats>\d+) beats",
    "closed": r"ing_ready is (?P<level>[01xz]) (?P<cycles>\d+) fe_clk cycles after (?P<after>.+)",
    "time limit": r"time limit of (?P<limit>\d+) ns",
    "verdict": r"(?P<verdict>pass|fail)",
}


def read(path, what):
    if not os.path.exists(path):
        raise Failed(f"{what} {path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def parse(lines):
    found = {kind: [] for kind in LINES}
    for line in lines:
        for kind, pattern in LINES.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[kind].append(match)
                break
        else:
            raise Failed(f"the log has a line that the check cannot read: 'reset x: {line}'")
    return found


def one(matches, what):
    if len(matches) != 1:
        raise Failed(f"the log has {len(matches)} lines on {what}, not one")
    return matches[0]


def check(args):
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    facts = [line.split() for line in read(args.result, "simulator result") if line.strip()]
    lines = [line[len("reset x: "):] for line in read(args.log, "simulation log") if line.startswith("reset x: ")]
    found = parse(lines)

    # SIMULATION
    exits = [words[1] for words in facts if words[0] == "exit"]
    ended = [words[1:] for words in facts if words[0] == "ended"]
    if not exits:
        raise Failed(f"{args.result} gives no exit status")
    if not ended:
        raise Failed(f"the simulator did not end the run (exit {exits[0]})")
    how, when = ended[0][0], float(ended[0][1])
    judge("simulation", how == "finish", f"ended by {how} at {when:.3f} ns, exit {exits[0]}")
    for match in found["time limit"]:
        judge("time limit", False, f"the testbench stopped at its limit of {match['limit']} ns")

    # UNKNOWN VALUES
    unknown = 0
    if found["unjudged"] and not args.stitched:
        raise Failed("the testbench left scan_out unjudged in a netlist without stitched chains")
    if args.stitched and len(found["unjudged"]) != 1:
        raise Failed("the testbench judged scan_out of a netlist with stitched chains")
    for output in OUTPUTS:
        if output == "scan_out" and args.stitched:
            print("note: scan_out not judged, the chains are stitched")
            continue
        match = one([match for match in found["known"] + found["unknown"] if match["output"] == output],
                    f"whether {output} was known")
        if int(match["samples"]) == 0:
            raise Failed(f"{output} was never sampled")
        if "count" in match.groupdict():
            unknown += 1
            judge(output, False, match.group(0))
        else:
            judge(output, True, match.group(0))

    # LOW IN RESET
    for output in HELD_LOW:
        match = one([match for match in found["low"] + found["not low"] if match["output"] == output],
                    f"{output} in reset")
        if int(match["samples"]) == 0:
            raise Failed(f"{output} was never sampled where it must be low")
        judge(f"{output} in reset", "count" not in match.groupdict(), match.group(0))

    resets = found["core reset"]
    if not resets or float(resets[0]["time"]) != 0.0:
        raise Failed("the log has no line on the power-up reset")
    for match in resets:
        judge("core reset", match["cycle"] is None, match.group(0)[len("core reset "):])
    if not any(match["valid"] == "1" and int(match["beats"]) > 0 for match in resets):
        judge("reset in a packet", False, "no core reset fell while a report packet was being sent")
    else:
        judge("reset in a packet", True, "a core reset fell while a report packet was being sent")

    # RPT_CLK
    for match in found["unmeasured"]:
        raise Failed(f"no rpt_clk {match['kind']} were measured")
    for kind, limit in PHASES.items():
        match = one([match for match in found["phases"] if match["kind"] == kind], f"rpt_clk {kind}")
        shortest = float(match["shortest"])
        passed = int(match["short"]) == 0 and shortest >= limit - TOLERANCE
        judge(f"rpt_clk {kind}", passed, f"{match.group(0)}; at least {limit:.3f} ns allowed")
    one(found["longest"], "the longest rpt_clk period")
    match = one(found["clock known"], "when rpt_clk must be known")
    passed = match["last"] is None or float(match["last"]) < float(match["start"])
    judge("rpt_clk running", passed, match.group(0))

    # READ-BACK
    match = one(found["responses"], "read-back responses")
    good, total = int(match["good"]), int(match["total"])
    judge("read-back", total > 0 and good == total, f"{good} of {total} responses after the resets correct")

    # ASSERTIONS
    failures = [words for words in facts if words[0] == "assertion"]
    judge("assertions", not failures,
          f"{len(failures)} failed, the first at {float(failures[0][1]):.3f} ns in {failures[0][2].rstrip(':')}"
          if failures else "none failed")

    if not found["verdict"]:
        raise Failed("the testbench printed no verdict")
    verdict = found["verdict"][-1]["verdict"]
    judge("testbench", verdict == "pass", f"verdict {verdict}")
    return results, unknown


def main():
    parser = argparse.ArgumentParser(description="Judge the four-state reset run of the control outputs.")
    parser.add_argument("--log", required=True, help="the simulation's log")
    parser.add_argument("--result", required=True, help="the simulator's exit, end and assertions")
    parser.add_argument("--stitched", action="store_true", help="scan_out comes from stitched chains and is not judged")
    parser.add_argument("--key", required=True, help="figure name, such as reset_unknown_outputs")
    parser.add_argument("--figures", default=DEFAULT)
    args = parser.parse_args()
    try:
        results, unknown = check(args)
    except (OSError, Failed, ValueError, IndexError) as error:
        record(args.figures, {args.key: None})
        print(f"FAIL  check_reset_x could not run: {error}")
        return 1
    record(args.figures, {args.key: unknown})
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
