import argparse
import sys

if __package__:
    from . import ingress
else:
    import ingress

FRONT_STAGES = 6
RMW_STAGES = 4
BANDWIDTHS = range(24, 273, 4)
COMB_CODES = {size: code for code, size in enumerate(ingress.COMB_SIZES)}


def block_words(n_prb, comb_code, offset):
    size = ingress.comb_size(comb_code)
    count = ingress.re_count(n_prb, comb_code)
    beats = []
    for m in range(0, count, 2):
        beats.append([ingress.bin_location(n * size + offset) for n in range(m, min(m + 2, count))])
    return beats


# Cycle model of the parser's block sequence, the front pipeline and the
# read-modify-write stages of the ingress unit, with the FIFO never empty. The
# store counts the updates of every point, and a write that lands on a word
# written since its own read is stale.
class Pipeline:
    def __init__(self, stall=True):
        self.stall = stall
        self.cycle = 0
        self.front = [None] * FRONT_STAGES
        self.pending = []
        self.stages = [[] for _ in range(RMW_STAGES)]
        self.writes = []
        self.registered = []
        self.store = {}
        self.stale_writes = 0
        self.reads = []

    def issue(self):
        if not self.pending:
            return True, []
        batch = self.pending
        if len(batch) == 2 and ingress.word_bank(batch[0][0]) == ingress.word_bank(batch[1][0]):
            batch = batch[:1]
        for word, _ in batch:
            if self.stall and any(op["word"] == word for stage in self.stages[:-1] for op in stage):
                return False, []
            if any(ingress.word_bank(op["word"]) == ingress.word_bank(word) for op in self.stages[-1]):
                return False, []
        return len(batch) == len(self.pending), batch

    def step(self, token):
        driven = [("read", op) for op in self.stages[0]] + [("write", op) for op in self.writes]
        banks = [ingress.word_bank(op["word"]) for _, op in driven]
        assert len(banks) == len(set(banks)), "two requests in one bank"
        self.reads.extend((self.cycle, op["word"]) for op in self.stages[0])

        for kind, op in self.registered:
            word = self.store.setdefault(op["word"], {"version": 0, "counts": [0, 0, 0, 0]})
            if kind == "read":
                op["version"] = word["version"]
                op["counts"] = list(word["counts"])
            else:
                if word["version"] != op["version"]:
                    self.stale_writes += 1
                word["version"] += 1
                word["counts"] = op["written"]

        writes = []
        for op in self.stages[-1]:
            written = list(op["counts"])
            written[op["slot"]] += 1
            writes.append(dict(op, written=written))

        accept, batch = self.issue()
        self.pending = self.pending[len(batch):]
        if accept:
            moved = self.front[-1]
            self.front = [token(True)] + self.front[:-1]
            self.pending = list(moved[1]) if moved is not None and moved[0] == "beat" else []
        else:
            token(False)

        self.registered = driven
        self.stages = [[{"word": word, "slot": slot} for word, slot in batch]] + self.stages[:-1]
        self.writes = writes
        self.cycle += 1

    def busy(self):
        return bool(self.pending or any(self.front) or any(self.stages) or self.writes or self.registered)

    # blocks: lists of beats, each a list of (word, slot) for its REs
    def run(self, blocks):
        tokens = []
        expected = {}
        for beats in blocks:
            tokens.append(("header", None))
            tokens.append(("init", None))
            for beat in beats:
                tokens.append(("beat", beat))
                for location in beat:
                    expected[location] = expected.get(location, 0) + 1
        position = 0

        # The parser takes one cycle for a header and one to send the block's
        # sequence start, then a beat on every cycle that the pipeline moves.
        # The first block's store clear is left out, because the pipeline is
        # empty during it and the RTL sends that block's start with its last row.
        def token(moving):
            nonlocal position
            if position < len(tokens) and tokens[position][0] == "header":
                position += 1
                return None
            if moving and position < len(tokens):
                position += 1
                return tokens[position - 1]
            return None

        while position < len(tokens) or self.busy():
            self.step(token)
        lost = 0
        for (word, slot), count in expected.items():
            if self.store[word]["counts"][slot] != count:
                lost += 1
        return lost


def run_pair(n_prb, comb_code, first_offset, second_offset, stall=True):
    pipeline = Pipeline(stall)
    lost = pipeline.run([block_words(n_prb, comb_code, first_offset),
                         block_words(n_prb, comb_code, second_offset)])
    return pipeline, lost


# Only the boundary between two blocks can reach back into the pipeline: inside
# a block a word comes back after 2,048 bins, at least 85 beats later.
def sweep(bandwidths=BANDWIDTHS, combs=range(4), stall=True):
    results = []
    for n_prb in bandwidths:
        for comb_code in combs:
            size = ingress.comb_size(comb_code)
            for first_offset in range(size):
                for second_offset in range(size):
                    pipeline, lost = run_pair(n_prb, comb_code, first_offset, second_offset, stall)
                    results.append((n_prb, size, first_offset, second_offset, pipeline.stale_writes, lost,
                                    pipeline.cycle))
    return results


def main():
    parser = argparse.ArgumentParser(description="Stale-write sweep of the ingress read-modify-write pipeline")
    parser.add_argument("--no-stall", action="store_true", help="leave out the word compare, expecting stale writes")
    parser.add_argument("--step", type=int, default=4, help="bandwidth step in PRBs")
    arguments = parser.parse_args()
    results = sweep(range(24, 273, arguments.step), stall=not arguments.no_stall)
    stale = [row for row in results if row[4] or row[5]]
    beats = sum(2 * ingress.block_beats(row[0], COMB_CODES[row[1]]) for row in results)
    cycles = sum(row[6] for row in results)
    print(f"block pairs {len(results)}, beats {beats}, cycles {cycles}, with stale writes {len(stale)}")
    for row in stale:
        print("n_prb %d K %d offsets %d then %d: stale writes %d, points lost %d" % row[:6])
    if arguments.no_stall:
        return 0 if stale else 1
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
