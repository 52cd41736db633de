#!/usr/bin/env python3
import argparse
import sys

LATENCY = 9
PASSES = 13
PAIRS = 1024
WORDS = 2048
BANKS = 8
SUPPORTED_LANES = (2, 3, 4, 5)
MAPPINGS = ("xor", "plain")


def bank_of(word, mapping="xor"):
    if mapping == "plain":
        return word & 7
    fold = (word & 7) ^ ((word >> 3) & 7) ^ ((word >> 6) & 7) ^ ((word >> 9) & 3)
    return fold


def row_of(word):
    return word >> 3


def word_of(bank, row):
    low = bank ^ (row & 7) ^ ((row >> 3) & 7) ^ ((row >> 6) & 3)
    return (row << 3) | low


def partner_bit(pass_index):
    return max(pass_index - 2, 0)


def pair_class(pair):
    return (((pair >> 1) ^ (pair >> 2)) & 1) << 1 | (pair & 1)


# x has bank bit (d mod 3) clear, y is x with word bit d inverted
def pair_words(pass_index, pair):
    bit = partner_bit(pass_index)
    held = bit % 3
    low, high = [position for position in range(3) if position != held]
    klass = pair_class(pair)
    bank_x = ((klass & 1) << low) | ((klass >> 1) << high)
    row_x = pair >> 2
    word_x = word_of(bank_x, row_x)
    return word_x, word_x ^ (1 << bit)


def ordered_words(pass_index, pair):
    word_x, word_y = pair_words(pass_index, pair)
    if pass_index >= 2 and (word_x >> partner_bit(pass_index)) & 1:
        return word_y, word_x
    return word_x, word_y


def read_cycle(pair, lanes):
    return (4 * pair) // lanes


def pass_cycles(lanes):
    return read_cycle(PAIRS - 1, lanes) + LATENCY + 1


def transform_cycles(lanes):
    return PASSES * pass_cycles(lanes)


def lane_cycle(butterfly, lanes):
    return butterfly // lanes


# (cycle, bank, row, word, pass, write) with cycle 0 the ifft_start cycle
def requests(lanes, mapping="xor"):
    result = []
    for pass_index in range(PASSES):
        start = pass_index * pass_cycles(lanes)
        for pair in range(PAIRS):
            cycle = start + read_cycle(pair, lanes) + 1
            for word in pair_words(pass_index, pair):
                result.append((cycle, bank_of(word, mapping), row_of(word), word, pass_index, False))
                result.append((cycle + LATENCY, bank_of(word, mapping), row_of(word), word, pass_index, True))
    result.sort()
    return result


def check(lanes, mapping="xor"):
    faults = []
    if lanes not in SUPPORTED_LANES:
        return [f"LANES = {lanes} is outside 2 to 5"]

    # WORDS AND PARTNERS
    for pass_index in range(PASSES):
        seen = {}
        for pair in range(PAIRS):
            word_a, word_b = ordered_words(pass_index, pair)
            if pass_index >= 2 and word_b != word_a + (1 << partner_bit(pass_index)):
                faults.append(f"pass {pass_index} pair {pair}: words {word_a} and {word_b} are not butterfly partners")
            for word in (word_a, word_b):
                seen[word] = seen.get(word, 0) + 1
        missing = [word for word in range(WORDS) if seen.get(word, 0) != 1]
        if missing:
            faults.append(f"pass {pass_index}: {len(missing)} words not visited exactly once, first {missing[0]}")

    # LANES
    for pair in range(PAIRS):
        first = read_cycle(pair, lanes)
        for butterfly in range(4 * pair, 4 * pair + 4):
            if lane_cycle(butterfly, lanes) - first not in (0, 1):
                faults.append(f"LANES = {lanes}: butterfly {butterfly} is computed {lane_cycle(butterfly, lanes) - first} cycles after its read")
    slots = -(-lanes // 4)
    per_cycle = {}
    for pair in range(PAIRS):
        per_cycle[read_cycle(pair, lanes)] = per_cycle.get(read_cycle(pair, lanes), 0) + 1
    if max(per_cycle.values()) > slots:
        faults.append(f"LANES = {lanes}: more than {slots} pairs read in one cycle")

    # BANKS IN EVERY CYCLE
    by_cycle = {}
    for cycle, bank, row, word, pass_index, write in requests(lanes, mapping):
        by_cycle.setdefault(cycle, []).append((bank, word, pass_index, write))
    for cycle in sorted(by_cycle):
        banks = [entry[0] for entry in by_cycle[cycle]]
        if len(set(banks)) != len(banks):
            kinds = ", ".join(f"{'write' if write else 'read'} word {word} bank {bank} pass {pass_index}" for bank, word, pass_index, write in by_cycle[cycle])
            faults.append(f"LANES = {lanes}, cycle {cycle}: bank shared ({kinds})")

    # PASS ORDER
    reads = {}
    writes = {}
    for cycle, _, _, _, pass_index, write in requests(lanes, mapping):
        table = writes if write else reads
        table.setdefault(pass_index, []).append(cycle)
    for pass_index in range(1, PASSES):
        if min(reads[pass_index]) <= max(writes[pass_index - 1]):
            faults.append(f"LANES = {lanes}: pass {pass_index} reads before pass {pass_index - 1} has written its last word")
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the IFFT bank schedule cycle by cycle.")
    parser.add_argument("--lanes", type=int, nargs="+", default=list(SUPPORTED_LANES))
    parser.add_argument("--mapping", choices=MAPPINGS, default="xor",
                        help="bank mapping to check; plain (bank = w[2:0]) must fail")
    arguments = parser.parse_args(argv)
    failed = False
    for lanes in arguments.lanes:
        faults = check(lanes, arguments.mapping)
        if faults:
            failed = True
            print(f"LANES = {lanes}, mapping {arguments.mapping}: {len(faults)} faults")
            for fault in faults[:10]:
                print("  " + fault)
        else:
            print(f"LANES = {lanes}, mapping {arguments.mapping}: no conflict, {transform_cycles(lanes)} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
