import itertools
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import gen_cases  # noqa: E402

ingress = gen_cases.model.ingress

# a first path measured this close to the true delay, in taps
DELAY_TOLERANCE = 0.5


def build():
    case = gen_cases.start_prb_seed(gen_cases.top_lanes())
    case.finish()
    return case


def check_delays(case):
    """Every start and comb size gives a clean first path at its true delay."""
    records = [record for record in case.engine.occasions if "start_prb" in record]
    seen = {(record["comb"], record["start_prb"]) for record in records}
    assert seen == set(itertools.product(range(4), gen_cases.START_PRBS)), "starts or comb sizes missing"
    for record in records:
        result = record["result"]
        where = "comb %d, start_prb %d" % (record["comb"], record["start_prb"])
        assert result["measured"] and not result["no_path"], "%s: no first path" % where
        error = result["delay"] / 256 - record["delay_taps"]
        assert abs(error) < DELAY_TOLERANCE, "%s: delay off by %.2f tap" % (where, error)
        assert result["occasion_count"] == 1, "%s: the write to START did not restart the profile" % where


@pytest.fixture(scope="module")
def case():
    return build()


def test_first_path_at_the_true_delay(case):
    check_delays(case)


def test_expected_files_are_current(case):
    for name, lines in case.files().items():
        with open(os.path.join(gen_cases.CASES, name)) as handle:
            text = handle.read()
        assert text == "\n".join(lines) + "\n", "%s differs from the model; run %s" % (name, gen_cases.SCRIPT)


def test_check_fails_when_the_sequence_starts_at_point_a(monkeypatch):
    # The engine side descrambles from c(0) as before START existed, while
    # the REs are still scrambled from the resource's start.
    plain = ingress.block_values
    monkeypatch.setattr(ingress, "block_values",
                        lambda payload, config, slot, symbol: plain(payload, dict(config, start_prb=0), slot, symbol))
    with pytest.raises(AssertionError, match="start_prb [1-9]"):
        check_delays(build())


def registers(init, count):
    x1 = [1] + [0] * 30
    x2 = [(init >> n) & 1 for n in range(31)]
    for n in range(count - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return x1, x2


def power_of_z(count, taps):
    """z^count mod (z^31 + taps), by squaring and multiplying from the top of 16 bits."""
    def reduce(value):
        for bit in range(61, 30, -1):
            if value >> bit & 1:
                value ^= (1 << bit) ^ (taps << (bit - 31))
        return value

    result = 1
    for bit in reversed(range(16)):
        square = 0
        for index in range(31):
            if result >> index & 1:
                square ^= 1 << (2 * index)
        result = reduce(square)
        if count >> bit & 1:
            result = reduce(result << 1)
    return result


def test_jump_by_polynomial_matches_the_recurrence():
    x1, x2 = registers(ingress.c_init(1234, 17, 5), ingress.GOLD_OFFSET + 12 * 4095 + 64)
    for comb, start in itertools.product(range(4), gen_cases.START_PRBS):
        steps = 2 * 12 * start // ingress.comb_size(comb)
        for sequence, taps in ((x1, 0b1001), (x2, 0b1111)):
            jump = power_of_z(steps, taps)
            for k in range(31):
                base = ingress.GOLD_OFFSET + k
                bit = 0
                for j in range(31):
                    bit ^= (jump >> j & 1) & sequence[base + j]
                assert bit == sequence[base + steps], "comb %d, start_prb %d, k %d" % (comb, start, k)
