#!/usr/bin/env python3
"""Prepare the shift simulation of a stitched netlist: chain lengths and ends, cell models and the file list."""

import argparse
import glob
import os
import re
import sys

CHAINS = 16
CHAIN_CLOCK = "core_clk"  # the clock of the scan ports in functional mode
FLAVOURS = ("L", "SL")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Failed(Exception):
    pass


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) length (\d+)$", line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise Failed(f"{path} gives chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def check_ends(path):
    # Every chain must begin and end on a flop of the scan ports' clock. The
    # listing gives each flop's clock in its sixth column.
    ends = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0] == "chain" or words[3] != "flop":
                continue
            if len(words) < 6:
                raise Failed(f"{path} gives no clock for {words[2]}")
            first, _ = ends.get(words[0], (words[5], None))
            ends[words[0]] = (first, words[5])
    wrong = [f"chain {chain} {side} on {clock}" for chain, pair in sorted(ends.items(), key=lambda item: int(item[0]))
             for side, clock in zip(("begins", "ends"), pair) if clock != CHAIN_CLOCK]
    if len(ends) != CHAINS or wrong:
        raise Failed(", ".join(wrong) or f"{path} lists flops for {len(ends)} chains")


def listed_flops(path):
    with open(path) as handle:
        return {words[2].replace("\\", "") for words in map(str.split, handle)
                if len(words) >= 4 and words[0] != "chain" and words[3] == "flop"}


def count_scan_flops(path, listed):
    # A flop with asynchronous set or reset shifts through a multiplexer. A
    # spare flop counts only where an ECO put it on a chain, which the
    # listing then gives.
    count = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(SDF|DFFASRHQN)\w*_ASAP7_75t_\w+\s+\\?(\S+)", line)
            if match and (not match.group(2).startswith("spare_") or match.group(2) in listed):
                count += 1
    return count


def write_cell_models(kit_dir, out_dir):
    # The kit's models are for RVT. Each flavour gets a renamed copy, and the
    # primitives that they share are kept in the first copy only. Gates and
    # buffers on a clock add delta cycles in a zero-delay run, so a flop behind
    # them could take the new value of a flop on a shorter branch. Every flop
    # and latch output gets 10 ps to keep the order.
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit_dir, "empty.v")]
    if len(sources) < 6:
        raise Failed(f"{kit_dir} lacks the kit's cell models")
    written = []
    for number, flavour in enumerate(FLAVOURS):
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if number > 0:
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
            if "_SEQ_" in source:
                text, delayed = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
                if delayed == 0:
                    raise Failed(f"no flop or latch output found in {source}")
            target = os.path.join(out_dir, os.path.basename(source).replace("_RVT_", f"_{flavour}_").replace(
                "empty.v", f"empty_{flavour}.v"))
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain listing in the order of the netlist")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the stitched design")
    parser.add_argument("--out", required=True, help="simulation folder")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()
    try:
        lengths = read_lengths(args.chains)
        check_ends(args.chains)
        flops = count_scan_flops(args.netlist, listed_flops(args.chains))
        if flops != sum(lengths):
            raise Failed(f"the netlist has {flops} scan flops and the chains {sum(lengths)}")
        if max(lengths) - min(lengths) > 1:
            raise Failed(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced")
        cell_dir = os.path.join(args.out, "cells")
        os.makedirs(cell_dir, exist_ok=True)
        models = write_cell_models(args.kit_models, cell_dir)
    except (OSError, Failed) as error:
        print(f"scan shift: cannot prepare: {error}")
        return 1

    with open(os.path.join(args.out, "lengths.hex"), "w") as handle:
        handle.writelines(f"{length:x}\n" for length in lengths)
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.sv")))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [os.path.join(ROOT, "tests", "scan_shift_tb.sv"), *macros, *models, args.netlist]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"scan shift: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {flops} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
