import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import gen_cases  # noqa: E402

phase = gen_cases.model.phase
mended_track = phase.track

# cycles between the tracked and the true carrier, relative to the first occasion
PHASE_TOLERANCE = 0.1
SETTLED = 8


def build():
    case = gen_cases.start_prb_seed(gen_cases.top_lanes())
    case.finish()
    return case


def reported_phase(result):
    cycles = result["cycles"] - (1 << 32) if result["cycles"] >> 31 else result["cycles"]
    return cycles + result["phase_frac"] / 65536


def check_tracking(case):
    """Each stream follows its carrier with the right cycle count once the rate loop has settled."""
    for trp, occasions, rate, *_ in gen_cases.SEED_STREAMS:
        records = [record for record in case.engine.occasions if record["stream"] == 2 * trp and "carrier" in record]
        assert len(records) == gen_cases.SEED_OCCASIONS
        where = "stream %d (occasions %d, %.4f cycle per slot)" % (2 * trp, occasions, rate)
        start = reported_phase(records[0]["result"]) - records[0]["carrier"]
        for index, record in enumerate(records):
            result = record["result"]
            assert result["measured"], "%s, occasion %d: no first path" % (where, index)
            assert not result["slip"], "%s, occasion %d: slip" % (where, index)
            offset = reported_phase(result) - record["carrier"] - start
            if index >= SETTLED:
                assert abs(offset) <= PHASE_TOLERANCE, "%s, occasion %d: %.3f cycle off" % (where, index, offset)


def held_ramp_track(state, path, mu, beta_shift):
    # the ramp as it was before: moved by a starting tracker only
    starts = path["restart"] or not state.initialized
    ramp = (state.ref_phase, state.ref_rate, state.ref_time)
    result = mended_track(state, path, mu, beta_shift)
    if result["measured"] and not starts:
        state.ref_phase, state.ref_rate, state.ref_time = ramp
    return result


@pytest.fixture(scope="module")
def case():
    return build()


def test_tracked_phase_follows_the_carrier(case):
    check_tracking(case)


def test_expected_files_are_current(case):
    for name, lines in case.files().items():
        with open(os.path.join(gen_cases.CASES, name)) as handle:
            text = handle.read()
        assert text == "\n".join(lines) + "\n", "%s differs from the model; run %s" % (name, gen_cases.SCRIPT)


def test_check_fails_with_the_ramp_held_at_the_seed(monkeypatch):
    monkeypatch.setattr(phase, "track", held_ramp_track)
    with pytest.raises(AssertionError, match="occasions (0|15)"):
        check_tracking(build())


def test_ramp_follows_every_measured_occasion():
    state = phase.StreamState()
    path = dict(stream=0, sfn=10, slot=3, exponent=20, occasion_count=1, peak=100, no_path=0, restart=0,
                rate_seed=5000, tap_i=1000, tap_q=0, removed=1234, delay=0)
    phase.track(state, path, 0, 6)
    assert (state.ref_phase, state.ref_rate, state.ref_time) == (1234, 5000, 103)
    phase.track(state, dict(path, sfn=12, removed=2000, tap_q=300), 0, 6)
    assert (state.ref_phase, state.ref_time) == (2000, 123)
    assert state.ref_rate == state.rate != 5000
    phase.track(state, dict(path, sfn=14, no_path=1), 0, 6)
    assert (state.ref_phase, state.ref_time) == (2000, 123)
