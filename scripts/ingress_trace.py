#!/usr/bin/env python3
"""Stimulus for the ingress trace bench, and its store read trace compared with the cycle model."""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import ingress, r4_sweep  # noqa: E402

# Block pairs (n_prb, K, first offset, second offset), one TRP each. The pairs
# at 172 and 176 PRBs share a word across the block boundary, 171 and 173 PRBs
# end on a single RE.
CASES = [
    (172, 12, 9, 1), (172, 12, 0, 4), (172, 12, 8, 0), (172, 6, 0, 4),
    (172, 6, 1, 5), (172, 4, 0, 0), (176, 12, 0, 4), (171, 12, 3, 7),
    (173, 4, 1, 3), (24, 2, 0, 1), (272, 12, 11, 3), (100, 6, 2, 5),
    (174, 12, 5, 9), (175, 6, 3, 0), (268, 2, 1, 0), (48, 4, 2, 1),
]
BENCH_FILES = ["rtl/prs_pkg.sv", "rtl/gold_jump.sv", "rtl/gold_sequence.sv", "rtl/ingress_descrambler.sv",
               "rtl/ingress_parser.sv", "rtl/ingress_rmw.sv", "rtl/prs_ingress.sv", "rtl/sram_256x128.sv",
               "rtl/prs_store.sv", "tb/macros/fakeram_256x128.sv", "tests/ingress_trace_tb.sv"]
JUMP_CYCLES = 16
WRITE_DELAY = 4
CLEAR_ROWS = 256


def symbol_index(comb_code, offset, taken=None):
    for index in range(ingress.SYMBOLS_PER_RESOURCE):
        if index != taken and ingress.comb_offset(comb_code, 0, index) == offset:
            return index
    raise ValueError(f"no symbol of comb {ingress.comb_size(comb_code)} has offset {offset}")


def settings_word(trp, n_prb, comb_code):
    seq_id = (1117 * trp + 301) % 4096
    start_prb = (97 * trp + 13) % 276
    return (ingress.layout_word(seq_id, comb_code, 0, 0, n_prb) | ingress.process_word(2, 0, 0) << 31
            | start_prb << 82)


def block(trp, n_prb, comb_code, symbol, first):
    count = ingress.re_count(n_prb, comb_code)
    values = [((997 * (m + symbol) + trp) % 4001 - 2000, (613 * m + 7 * trp) % 3001 - 1500) for m in range(count)]
    payload = ingress.pack_res(values)
    header = ingress.block_header(trp, 0, symbol, int(first), int(not first), 3 + trp, 2 * trp, len(payload))
    return [header] + payload


def stimulus(cases, folder):
    """Writes beats.hex and settings.hex for the bench and returns the number of beats."""
    # The parser leaves reset discarding up to the end of a packet, which the
    # leading NULL packet gives it.
    beats = [(True, ingress.header_beat(ingress.TAG_NULL, 0))]
    settings = [0] * ingress.TRPS
    for trp, (n_prb, size, first_offset, second_offset) in enumerate(cases):
        comb_code = r4_sweep.COMB_CODES[size]
        settings[trp] = settings_word(trp, n_prb, comb_code)
        first_symbol = symbol_index(comb_code, first_offset)
        second_symbol = symbol_index(comb_code, second_offset, first_symbol)
        for packet in (block(trp, n_prb, comb_code, first_symbol, True),
                       block(trp, n_prb, comb_code, second_symbol, False)):
            beats.extend((index == len(packet) - 1, data) for index, data in enumerate(packet))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        handle.writelines("%017x\n" % (int(last) << 64 | data) for last, data in beats)
    with open(os.path.join(folder, "settings.hex"), "w") as handle:
        handle.writelines("%024x\n" % word for word in settings)
    return len(beats)


def bank_word(bank, row):
    return row << 3 | (bank ^ (row & 7) ^ ((row >> 3) & 7) ^ (row >> 6))


def read_trace(path):
    """Splits the trace at each store clear into one record a block pair."""
    pairs = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind, cycle = fields[0], int(fields[1])
            if kind == "H":
                raise ValueError(f"{path}: header error in cycle {cycle}")
            if kind == "C":
                pairs.append({"clear": cycle, "reads": [], "writes": [], "push": [], "jump": [], "jump_end": [],
                              "load": []})
            elif not pairs:
                raise ValueError(f"{path}: {kind} before the first store clear")
            elif kind in "RW":
                word = bank_word(int(fields[2]), int(fields[3]))
                pairs[-1]["reads" if kind == "R" else "writes"].append((cycle, word))
            else:
                key = {"P": "push", "J": "jump", "E": "jump_end", "L": "load"}[kind]
                pairs[-1][key].append(cycle)
    return pairs


def by_cycle(reads):
    """Cycle from the first read, then the words requested in it."""
    start = min(cycle for cycle, _ in reads)
    cycles = {}
    for cycle, word in reads:
        cycles.setdefault(cycle - start, []).append(word)
    return sorted((cycle, sorted(words)) for cycle, words in cycles.items())


def model_reads(case):
    n_prb, size, first_offset, second_offset = case
    pipeline, _ = r4_sweep.run_pair(n_prb, r4_sweep.COMB_CODES[size], first_offset, second_offset)
    return pipeline.reads


def compare(cases, pairs):
    """Returns one line for every block pair whose read trace or clear timing is not as expected."""
    problems = []
    if len(pairs) != len(cases):
        return [f"{len(pairs)} store clears in the trace for {len(cases)} block pairs"]
    for case, pair in zip(cases, pairs):
        name = "n_prb %d K %d offsets %d then %d" % case
        clear = pair["clear"]
        if pair["jump"] != [clear + 1] or pair["jump_end"] != [clear + JUMP_CYCLES]:
            problems.append(f"{name}: jump busy from {pair['jump']} to {pair['jump_end']}, clear at {clear}")
        if pair["push"] != [clear + CLEAR_ROWS - 1]:
            problems.append(f"{name}: sequence start pushed at {pair['push']}, clear at {clear}")
        if not pair["reads"]:
            problems.append(f"{name}: no read")
            continue
        if sorted((cycle + WRITE_DELAY, word) for cycle, word in pair["reads"]) != sorted(pair["writes"]):
            problems.append(f"{name}: the writes are not the reads {WRITE_DELAY} cycles later")
        simulated = by_cycle(pair["reads"])
        modelled = by_cycle(model_reads(case))
        if simulated == modelled:
            continue
        for position, (seen, expected) in enumerate(zip(simulated, modelled)):
            if seen != expected:
                problems.append(f"{name}: read cycle {position} of {len(modelled)} differs, RTL {seen}, "
                                f"model {expected}")
                break
        else:
            problems.append(f"{name}: {len(simulated)} read cycles in the RTL, {len(modelled)} in the model")
    return problems


def summary(cases, pairs):
    for case, pair in zip(cases, pairs):
        clear = pair["clear"]
        first_read = min(cycle for cycle, _ in pair["reads"]) if pair["reads"] else None
        print("n_prb %d K %d offsets %d then %d:" % case,
              f"reads {len(pair['reads'])} in {len(by_cycle(pair['reads']))} cycles,",
              f"jump busy {pair['jump'][0] - clear if pair['jump'] else '-'}"
              f"..{pair['jump_end'][0] - clear if pair['jump_end'] else '-'},",
              f"start pushed at row {pair['push'][0] - clear if pair['push'] else '-'},",
              f"loads at {[cycle - clear for cycle in pair['load']]},",
              f"first read at {first_read - clear if first_read is not None else '-'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("stimulus", help="write beats.hex and settings.hex into a folder")
    write.add_argument("folder")
    check = commands.add_parser("compare", help="compare a trace with the cycle model")
    check.add_argument("trace")
    check.add_argument("--front-stages", type=int, default=r4_sweep.FRONT_STAGES)
    arguments = parser.parse_args()

    if arguments.command == "stimulus":
        print(stimulus(CASES, arguments.folder))
        return 0

    r4_sweep.FRONT_STAGES = arguments.front_stages
    pairs = read_trace(arguments.trace)
    summary(CASES, pairs)
    problems = compare(CASES, pairs)
    for line in problems:
        print("DIFF  " + line)
    print(f"{len(problems)} differences over {len(CASES)} block pairs, model with {r4_sweep.FRONT_STAGES} "
          "front stages")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
