#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVOURS = ("L", "SL")


def write_models(kit_dir, out_dir):
    # The kit ships models for RVT only. Each flavour that the design uses gets
    # a renamed copy, and the primitives that they share stay in the first.
    # Flop and latch outputs get 10 ps, or a flop behind a clock gate would take
    # the new value of a flop on the ungated clock in the same time step.
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(kit_dir, "empty.v"))
    if len(sources) < 6 or not all(os.path.exists(source) for source in sources):
        raise OSError(f"{kit_dir} lacks the kit's cell models")
    os.makedirs(out_dir, exist_ok=True)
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
                    raise OSError(f"{source} has no output buffer to delay")
            name = os.path.basename(source).replace("_RVT_", f"_{flavour}_").replace("empty.v", f"empty_{flavour}.v")
            target = os.path.join(out_dir, name)
            with open(target, "w") as handle:
                handle.write(text)
            written.append(os.path.abspath(target))
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for each Vt flavour, and their file list.")
    parser.add_argument("--out", required=True, help="folder for the models; the list goes to cells.f in it")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()
    try:
        written = write_models(args.kit_models, args.out)
    except OSError as error:
        print(f"cell models: {error}")
        return 1
    with open(os.path.join(args.out, "cells.f"), "w") as handle:
        handle.writelines(path + "\n" for path in written)
    return 0


if __name__ == "__main__":
    sys.exit(main())
