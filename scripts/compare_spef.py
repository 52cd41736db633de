#!/usr/bin/env python3
import argparse
import gzip
import statistics
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_spef(path, wanted=None):
    """Net name -> [total, ground, coupling, resistance], in pF and ohm."""
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    current = None
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                if wanted is not None and name not in wanted:
                    current = None
                else:
                    current = [float(words[2]) * cap_scale, 0.0, 0.0, 0.0]
                    nets[name] = current
                section = None
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
            elif key == "*END":
                section = None
                current = None
            elif key.startswith("*") and key[1:2].isalpha():
                section = key
            elif section == "names" and len(words) == 2:
                names[key] = words[1]
            elif current is None:
                continue
            elif section == "*CAP":
                if len(words) == 3:
                    current[1] += float(words[2]) * cap_scale
                elif len(words) == 4:
                    current[2] += float(words[3]) * cap_scale
            elif section == "*RES" and len(words) == 4:
                current[3] += float(words[3]) * res_scale
    return nets


def quantiles(values):
    values = sorted(values)
    if not values:
        return (float("nan"),) * 3
    if len(values) < 4:
        middle = statistics.median(values)
        return values[0], middle, values[-1]
    first, middle, third = statistics.quantiles(values, n=4)
    return first, middle, third


def main():
    parser = argparse.ArgumentParser(description="Compares two SPEF files of one layout net by net; exits 1 where the "
                                     "median ratio of total capacitance lies outside the tolerance.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--every", type=int, default=1, help="compare only every Nth net of the first file, by name")
    parser.add_argument("--min-cap", type=float, default=1e-4, help="pF of total capacitance below which a net is left out")
    parser.add_argument("--tolerance", type=float, default=0.05, help="allowed distance of the median ratio from 1")
    parser.add_argument("--minimum", type=int, default=100, help="fewest shared nets to judge")
    parser.add_argument("--worst", type=int, default=0, help="list the nets farthest from the median ratio")
    options = parser.parse_args()

    first = read_spef(options.first)
    if options.every > 1:
        first = {name: values for index, (name, values) in enumerate(sorted(first.items())) if index % options.every == 0}
    second = read_spef(options.second, set(first))
    shared = [name for name in first if name in second and first[name][0] >= options.min_cap
              and second[name][0] >= options.min_cap]
    print(f"nets: {len(first)} in {options.first}, {len(second)} of them in {options.second}, {len(shared)} compared")
    if len(shared) < options.minimum:
        print(f"FAIL: {len(shared)} shared nets, fewer than {options.minimum}")
        return 1

    labels = ("total cap", "ground cap", "coupling cap", "resistance")
    for index, label in enumerate(labels):
        ratios = [first[name][index] / second[name][index] for name in shared if second[name][index] > 0]
        low, middle, high = quantiles(ratios)
        print(f"{label:13s} ratio median {middle:.3f} quartiles {low:.3f} {high:.3f} over {len(ratios)} nets")
    for label, values in (("first", first), ("second", second)):
        total = sum(values[name][0] for name in shared)
        coupling = sum(values[name][2] for name in shared)
        print(f"{label}: total {total:.3f} pF, coupling {coupling:.3f} pF ({100 * coupling / total:.1f}%)")

    ratios = {name: first[name][0] / second[name][0] for name in shared}
    median = statistics.median(ratios.values())
    if options.worst:
        for name in sorted(ratios, key=lambda name: -abs(ratios[name] - median))[:options.worst]:
            print(f"  {name} {ratios[name]:.3f} {first[name][0] * 1e3:.3f} fF {second[name][0] * 1e3:.3f} fF")
    if abs(median - 1.0) > options.tolerance:
        print(f"FAIL: median total capacitance ratio {median:.3f}, more than {options.tolerance} from 1")
        return 1
    print(f"PASS: median total capacitance ratio {median:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
