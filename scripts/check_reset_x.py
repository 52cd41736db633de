#!/usr/bin/env python3
import argparse
import os
import re
import sys

from figures import DEFAULT, Failed, record, report

OUTPUTS = ("ing_ready", "rpt_valid", "rpt_last", "rpt_clk", "scan_out")


def read(path, what):
    if not os.path.exists(path):
        raise Failed(f"{what} {path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def check(args):
    results = []

    def judge(name, passed, detail):
        results.append((name, passed, detail))

    facts = [line.split() for line in read(args.result, "simulator result") if line.strip()]
    lines = [line[len("reset x: "):] for line in read(args.log, "simulation log") if line.startswith("reset x: ")]

    # SIMULATION
    exits = [words[1] for words in facts if words[0] == "exit"]
    ended = [words[1:] for words in facts if words[0] == "ended"]
    if not exits:
        raise Failed(f"{args.result} gives no exit status")
    if not ended:
        raise Failed(f"the simulator did not end the run (exit {exits[0]})")
    how, when = ended[0][0], float(ended[0][1])
    judge("simulation", how == "finish", f"ended by {how} at {when:.3f} ns, exit {exits[0]}")

    # OUTPUTS
    unknown = 0
    for output in OUTPUTS:
        known = [line for line in lines if re.match(rf"^{output} known in \d+ samples$", line)]
        bad = [line for line in lines if line.startswith(f"{output} unknown in ")]
        if bad:
            unknown += 1
            judge(output, False, bad[0])
        elif known and not known[0].startswith(f"{output} known in 0 "):
            judge(output, True, known[0])
        else:
            raise Failed(f"the log does not say whether {output} was known")

    responses = [re.match(r"^(\d+) of (\d+) read-back responses correct$", line) for line in lines]
    responses = [match for match in responses if match]
    if not responses:
        raise Failed("the log has no count of read-back responses")
    good, total = int(responses[0].group(1)), int(responses[0].group(2))
    judge("read-back", total > 0 and good == total, f"{good} of {total} responses after the resets correct")

    # ASSERTIONS
    failures = [words for words in facts if words[0] == "assertion"]
    judge("assertions", not failures,
          f"{len(failures)} failed, the first at {float(failures[0][1]):.3f} ns in {failures[0][2].rstrip(':')}"
          if failures else "none failed")

    verdicts = [line for line in lines if line in ("pass", "fail")]
    if not verdicts:
        raise Failed("the testbench printed no verdict")
    judge("testbench", verdicts[-1] == "pass", f"verdict {verdicts[-1]}")
    return results, unknown


def main():
    parser = argparse.ArgumentParser(description="Judge the four-state reset run of the control outputs.")
    parser.add_argument("--log", required=True, help="the simulation's log")
    parser.add_argument("--result", required=True, help="the simulator's exit, end and assertions")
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
