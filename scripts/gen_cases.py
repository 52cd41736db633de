#!/usr/bin/env python3
import math
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import prs_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = "scripts/gen_cases.py"

# PROGRAM OPCODES (tb/prs_engine_tb.sv reads the same codes)
OP_END = 0
OP_BEAT = 1
OP_IDLE = 2
OP_WAIT = 3
OP_RESET = 4
OP_MARK = 5
OP_READY = 6
OP_GAPS = 7
OP_MARK_AT = 8
OP_LIMIT = 9

MARKS = {"full_start": 0, "full_end": 1, "idle_start": 2, "idle_end": 3}

CORE_PERIOD = 0.740
FE_PERIOD = 4.069

# the testbench's array sizes
PROGRAM_WORDS = 16384
EXPECTED_WORDS = 4096

# FLOAT REFERENCE TOLERANCES
# Rounding in an unshifted pass can double through every later pass, so the
# bound is 0.3% of full scale. An overflow shows as thousands of LSB.
TRANSFORM_TOLERANCE = 96      # LSB of the 16-bit transform output, any sample
PHASE_TOLERANCE = 0.15        # cycles between the tracked and the true carrier phase


def top_lanes():
    text = open(os.path.join(ROOT, "rtl", "prs_engine.sv")).read()
    found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text)
    return int(found.group(1))


def header(tag, length, fields=0):
    return (tag << 60) | (length << 48) | fields


def layout(seq_id, comb, k_offset, l_start, n_prb):
    return seq_id | (comb << 12) | (k_offset << 14) | (l_start << 18) | (n_prb << 22)


def process(ingress_shift, window_word, occasions=0):
    return ingress_shift | (window_word << 4) | (occasions << 15)


def control(mu=0, threshold_shift=3, peak_shift=3, beta_shift=6):
    return mu | (threshold_shift << 4) | (peak_shift << 8) | (beta_shift << 11)


def pack_res(values):
    """values: complex REs, already integer; returns payload beats."""
    words = []
    for index in range(0, len(values), 2):
        pair = list(values[index:index + 2])
        if len(pair) == 1:
            pair.append(0)
        beat = 0
        for slot, value in enumerate(pair):
            word = (int(value.real) & 0xFFFF) | ((int(value.imag) & 0xFFFF) << 16)
            beat |= word << (32 * slot)
        words.append(beat)
    return words


class Case:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.engine = model.Engine(lanes)
        self.transform = model.transform_cycles(lanes)
        self.program = []
        self.null()

    def transform_fe_cycles(self):
        return math.ceil(self.transform * CORE_PERIOD / FE_PERIOD)

    # PROGRAM
    def _op(self, op, data=0, flags=0, arg=0):
        self.program.append((op << 76) | (flags << 72) | (arg << 64) | data)

    def packet(self, beats):
        for index, data in enumerate(beats):
            last = int(index == len(beats) - 1)
            self._op(OP_BEAT, data, last)
            self.engine.beat(data, last)

    def raw(self, beats):
        """Beats with their own last flags, for malformed packets."""
        for data, last in beats:
            self._op(OP_BEAT, data, last)
            self.engine.beat(data, last)

    def discarded(self, beats):
        """Beats that wait in the FIFO and are discarded by the reset that follows."""
        for index, data in enumerate(beats):
            self._op(OP_BEAT, data, int(index == len(beats) - 1))

    def null(self):
        self.packet([header(model.TAG_NULL, 0)])

    def write(self, addr, data):
        self.packet([header(model.TAG_WRITE, 1, addr), data])

    def read(self, addr):
        self.packet([header(model.TAG_READ, 0, addr)])

    def idle(self, cycles):
        self._op(OP_IDLE, cycles)

    def wait(self, extra_cycles=0):
        count = self.engine.sync()
        self._op(OP_WAIT, (extra_cycles << 32) | count)

    def reset(self, domain, phase=0, offer=None, shortest=False):
        flags = int(domain == "fe") | (int(offer is not None) << 1)
        self._op(OP_RESET, offer or 0, flags, phase | int(shortest) << 2)
        if domain == "fe":
            self.engine.reset_fe()
        else:
            self.engine.reset_core()
        self.null()

    def mark(self, name):
        self._op(OP_MARK, MARKS[name])

    def mark_at(self, name, core_cycles):
        self._op(OP_MARK_AT, (core_cycles << 8) | MARKS[name])

    def ready(self, percent):
        self._op(OP_READY, percent)

    def gaps(self, percent):
        self._op(OP_GAPS, percent)

    def limit_us(self):
        """Twice the time that the transforms, beats and idle gaps need."""
        beats = sum(1 for word in self.program if word >> 76 in (OP_BEAT, OP_IDLE))
        idle = sum(word & 0xFFFFFFFF for word in self.program if word >> 76 == OP_IDLE)
        transforms = sum(1 for record in self.engine.occasions if "samples" in record)
        busy_ns = transforms * self.transform * CORE_PERIOD + (beats + idle) * FE_PERIOD
        return 50 + math.ceil(2 * busy_ns / 1000)

    # CONFIGURATION
    def configure(self, trp, layout_value, process_value, rate_seed=0):
        self.write(0x40 + 4 * trp, layout_value)
        self.write(0x41 + 4 * trp, process_value)
        self.write(0x42 + 4 * trp, rate_seed & 0xFFFFFFFF)

    def read_tracker(self, stream):
        for reg in range(4):
            self.read(0x80 + 4 * stream + reg)

    def read_counters(self):
        for addr in (model.ADDR_REPORTS, model.ADDR_ABORTS, model.ADDR_HEADER_ERRORS, model.ADDR_SLIPS):
            self.read(addr)

    # RE BLOCKS
    def block(self, trp, antenna, symbol, sfn, slot, values, first, last, length=None):
        fields = trp << 44 | antenna << 43 | symbol << 39 | first << 38 | last << 37 | sfn << 27 | slot << 19
        beats = pack_res(values)
        self.packet([header(model.TAG_RE, len(beats) if length is None else length, fields)] + beats)

    def block_values(self, cfg, symbol, slot, spectrum, noise=0.0):
        """REs whose descrambled value is spectrum(bins), before the ingress shift."""
        bins = model.block_bins(cfg, symbol)
        values = spectrum(bins) * model.scrambling(cfg, slot, symbol) / 2
        if noise:
            values = values + noise * (self.rng.standard_normal(len(bins)) + 1j * self.rng.standard_normal(len(bins)))
        return np.clip(np.round(values.real), -32768, 32767) + 1j * np.clip(np.round(values.imag), -32768, 32767)

    def occasion(self, trp, antenna, sfn, slot, spectrum, symbols=None, reps=1, noise=0.0, re_values=None):
        """A whole occasion; re_values(bins) gives the REs directly instead of a spectrum."""
        cfg = self.engine.trp_config(trp)
        if symbols is None:
            symbols = [cfg["l_start"] + i for i in range(2)]
        order = [symbol for symbol in symbols for _ in range(reps)]
        before = len(self.engine.occasions)
        combined = np.zeros(model.POINTS, dtype=np.complex128)
        for index, symbol in enumerate(order):
            bins = model.block_bins(cfg, symbol)
            if re_values is None:
                values = self.block_values(cfg, symbol, slot, spectrum, noise)
            else:
                values = re_values(bins)
            combined[bins] += values * np.conj(model.scrambling(cfg, slot, symbol))
            self.block(trp, antenna, symbol, sfn, slot, values, int(index == 0), int(index == len(order) - 1))
        assert len(self.engine.occasions) == before + 1, "%s: occasion of TRP %d not taken" % (self.name, trp)
        record = self.engine.occasions[-1]
        record["spectrum"] = combined
        return record

    # OUTPUT
    def finish(self):
        self.wait(200)
        self._op(OP_END)
        self.program.insert(1, OP_LIMIT << 76 | self.limit_us())
        # The expected stream needs its end word inside the array too.
        assert len(self.program) <= PROGRAM_WORDS, "%s: %d program words" % (self.name, len(self.program))
        expected = len(self.engine.expected)
        assert expected < EXPECTED_WORDS, "%s: %d report beats" % (self.name, expected)
        return len(self.program), expected

    def files(self):
        """Lines of the finished case's .ing.hex and .rpt.hex, by file name."""
        title = "// Generated by %s for the bench run test=%s; do not edit." % (SCRIPT, self.name)
        program = [title] + ["%020x" % word for word in self.program]
        expected = [title]
        expected += ["%020x" % ((kind << 76) | (last << 64) | data) for kind, data, last in self.engine.expected]
        expected.append("%020x" % 0)
        return {self.name + ".ing.hex": program, self.name + ".rpt.hex": expected}

    def save(self):
        for name, lines in self.files().items():
            write_text(os.path.join(CASES, name), lines)


def write_text(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHANNELS
def path_spectrum(paths, amplitude, phase=0.0):
    """paths: (delay in taps, complex gain); carrier phase in cycles."""
    def spectrum(bins):
        total = np.zeros(len(bins), dtype=np.complex128)
        for delay, gain in paths:
            total += gain * np.exp(-2j * np.pi * bins * delay / model.POINTS)
        return amplitude * np.exp(2j * np.pi * phase) * total
    return spectrum


def constant_spectrum(value):
    return lambda bins: np.full(len(bins), value, dtype=np.complex128)


def random_spectrum(rng, amplitude):
    def spectrum(bins):
        return amplitude * (rng.choice([-1, 1], len(bins)) + 1j * rng.choice([-1, 1], len(bins)))
    return spectrum


# FLOAT REFERENCE CHECKS
def check_transform(record, tolerance=TRANSFORM_TOLERANCE):
    """The bit-exact transform against a floating-point IFFT of the descrambled
    spectrum before the ingress shift, scaled by 2^-exponent."""
    reference = np.fft.ifft(record["spectrum"]) * model.POINTS / 2.0 ** record["exponent"]
    error = np.abs(record["samples"].real - reference.real).max()
    error = max(error, np.abs(record["samples"].imag - reference.imag).max())
    assert error <= tolerance, "stream %d: transform off the float reference by %.1f LSB" % (record["stream"], error)
    return error


def zero_denominator(taps, peak_shift, threshold_shift):
    """The first-path search passes the peak rule, finds a tap and then stops
    only because 2P[t] - P[t-1] - P[t+1] is 0, so a divider run would have
    turned the report into a measured one."""
    powers = [i * i + q * q for i, q in taps]
    peak = max(powers)
    if peak == 0 or peak * len(powers) < sum(powers) << peak_shift:
        return False
    tap = next(t for t, value in enumerate(powers) if value >= peak >> threshold_shift)
    while tap < len(powers) - 1 and powers[tap + 1] > powers[tap]:
        tap += 1
    before = powers[tap - 1] if tap > 0 else 0
    after = powers[tap + 1] if tap < len(powers) - 1 else 0
    return 2 * powers[tap] - before - after == 0


def tracked_phase(desc):
    tracker = desc["tracker"]
    return tracker["phase"] / 65536.0


def check_tracking(occasions, true_phases, tolerance=PHASE_TOLERANCE):
    """Tracked phase, integer cycles included, follows the true carrier phase."""
    start = tracked_phase(occasions[0]) - true_phases[0]
    for desc, truth in zip(occasions, true_phases):
        assert desc["result"]["measured"], "stream %d lost its first path" % desc["stream"]
        offset = tracked_phase(desc) - truth - start
        assert abs(offset) <= tolerance, "stream %d: tracked phase off by %.3f cycle" % (desc["stream"], offset)


# RUNS
STANDARD = dict(comb=1, k_offset=0, l_start=2, n_prb=52)


def standard_layout(seq_id, **changes):
    fields = dict(STANDARD, **changes)
    return layout(seq_id, fields["comb"], fields["k_offset"], fields["l_start"], fields["n_prb"])


def four_symbols(l_start=2):
    return [l_start + i for i in range(4)]


def workload(lanes):
    case = Case("workload", 1, lanes)
    for trp in range(4):
        case.configure(trp, standard_layout(1100 + 737 * trp, k_offset=trp), process(0, 0), 0)
    case.read(model.ADDR_ID)
    case.wait()

    # Sustained traffic: occasions back to back, so the FIFO fills behind
    # every transform. The full-load window sits inside the first transform.
    channel = path_spectrum([(21.3, 1.0), (40.0, 0.4j)], 60.0)
    case.occasion(0, 0, 1, 0, channel, four_symbols(), noise=4.0)
    case.mark_at("full_start", 1350)
    case.mark_at("full_end", case.transform - 1300)
    case.occasion(1, 1, 1, 0, path_spectrum([(9.6, 1.0)], 45.0, 0.3), four_symbols(), noise=4.0)
    case.occasion(2, 0, 1, 1, path_spectrum([(70.2, 1.0)], 50.0, 0.6), four_symbols(), noise=4.0)
    case.occasion(3, 1, 1, 2, path_spectrum([(33.0, 1.0), (35.5, 0.8)], 40.0, 0.1), four_symbols(), noise=4.0)
    case.occasion(0, 0, 3, 0, channel, four_symbols(), noise=4.0)
    case.wait(500)

    # Idle gap between occasions
    case.mark("idle_start")
    case.idle(1000)
    case.mark("idle_end")

    case.occasion(0, 1, 5, 0, path_spectrum([(50.0, 1.0)], 55.0, 0.9), four_symbols(), noise=4.0)
    case.occasion(1, 1, 5, 0, path_spectrum([(9.6, 1.0)], 45.0, 0.35), four_symbols(), noise=4.0)
    case.wait()
    case.read_counters()
    case.read(model.ADDR_TRANSFORM_CYCLES)
    case.read(model.ADDR_CONTROL)
    case.read(0x41)
    case.read_tracker(0)
    case.read_tracker(3)
    return case


def core_reset(lanes):
    # R2, R5, S1, S6: core reset alone, released on each core phase
    case = Case("core_reset", 2, lanes)
    channel = path_spectrum([(12.5, 1.0)], 50.0, 0.2)
    case.configure(4, standard_layout(3210), process(0, 0), 1000)
    case.occasion(4, 0, 2, 3, channel, four_symbols(), noise=3.0)
    cfg = case.engine.trp_config(4)
    beats = pack_res(case.block_values(cfg, 2, 3, channel))

    # stream 0 tracked twice from a negative rate seed, so that its phase,
    # cycles, rate and time are all away from 0 when the reset comes
    case.configure(0, standard_layout(1234), process(0, 0), -251658)
    for sfn, carrier in ((2, 0.2), (4, 0.55)):
        case.occasion(0, 0, sfn, 5, path_spectrum([(33.0, 1.0)], 50.0, carrier), four_symbols(), noise=3.0)
    case.wait()
    case.read_tracker(0)

    # counters and CONTROL away from their reset values
    case.wait()
    case.write(model.ADDR_CONTROL, control(threshold_shift=2, beta_shift=5))
    case.raw([(header(9, 0), 1)])
    case.raw([(header(model.TAG_RE, len(beats), 4 << 44 | 2 << 39 | 1 << 38 | 3 << 27 | 3 << 19), 0), (beats[0], 1)])
    case.wait()
    case.read_counters()
    case.read(model.ADDR_CONTROL)
    case.wait()

    # in mid RE block, with the next beat offered through the reset
    fields = 4 << 44 | 2 << 39 | 1 << 38 | 4 << 27 | 3 << 19
    case.raw([(header(model.TAG_RE, len(beats), fields), 0)] + [(beat, 0) for beat in beats[:10]])
    case.reset("core", phase=0, offer=beats[10])
    case.read(model.ADDR_ID)
    case.read(model.ADDR_CONTROL)
    case.read(model.ADDR_TRANSFORM_CYCLES)
    case.read_counters()
    case.read(0x40 + 4 * 4)
    case.read(0x42 + 4 * 4)
    case.read_tracker(0)
    case.read_tracker(8)
    case.wait()

    # in mid WRITE
    case.raw([(header(model.TAG_WRITE, 1, 0x41), 0)])
    case.reset("core", phase=1, offer=0x1234)
    case.read(0x41)
    case.wait()

    # while a transform runs, so its report is lost
    case.configure(4, standard_layout(3210), process(0, 0), 1000)
    case.occasion(4, 0, 6, 3, channel, four_symbols(), noise=3.0)
    case.idle(600)
    case.reset("core", phase=2)
    case.read(model.ADDR_REPORTS)
    case.read(model.ADDR_TRANSFORM_CYCLES)
    case.wait()

    # while a report waits on rpt_ready with rpt_valid high; it is lost too
    case.configure(4, standard_layout(3210), process(0, 0), 1000)
    case.ready(0)
    case.occasion(4, 0, 7, 3, channel, four_symbols(), noise=3.0)
    case.idle(case.transform_fe_cycles() + 400)
    case.reset("core", phase=3)
    case.ready(100)
    case.read(model.ADDR_REPORTS)
    case.wait()

    # a full occasion on an empty profile and a new tracker
    case.configure(4, standard_layout(3210), process(0, 0), 1000)
    case.occasion(4, 0, 8, 3, channel, four_symbols(), noise=3.0)
    case.read_tracker(8)
    case.wait()
    case.read_counters()
    return case


def fe_reset(lanes):
    # R5: front-end reset alone
    case = Case("fe_reset", 3, lanes)
    channel = path_spectrum([(30.0, 1.0)], 50.0, 0.4)
    case.configure(5, standard_layout(555, comb=2, k_offset=3, l_start=1), process(0, 2040), 5000)
    case.occasion(5, 0, 10, 4, channel, [1, 2, 3, 4, 5], noise=3.0)
    case.wait()

    # in mid-occasion: the occasion is aborted, the rest survives
    cfg = case.engine.trp_config(5)
    first = case.block_values(cfg, 1, 4, channel)
    case.block(5, 0, 1, 12, 4, first, 1, 0)
    case.idle(40)
    second = pack_res(case.block_values(cfg, 2, 4, channel))
    fields = 5 << 44 | 2 << 39 | 12 << 27 | 4 << 19
    case.raw([(header(model.TAG_RE, len(second), fields), 0)] + [(beat, 0) for beat in second[:8]])
    case.reset("fe", offer=second[8])
    case.read(model.ADDR_ABORTS)
    case.read(model.ADDR_HEADER_ERRORS)
    case.read(0x40 + 4 * 5)
    case.read(0x42 + 4 * 5)
    case.read_tracker(10)
    case.wait()
    case.occasion(5, 0, 14, 4, channel, [1, 2, 3], noise=3.0)
    case.wait()

    # while a transform runs: the queued occasion finishes, the beats waiting
    # in the FIFO behind it are discarded
    case.occasion(5, 1, 16, 4, channel, [1, 2, 3], noise=3.0)
    beats = pack_res(case.block_values(cfg, 1, 4, channel))
    case.discarded([header(model.TAG_RE, len(beats), 5 << 44 | 1 << 39 | 1 << 38 | 16 << 27 | 4 << 19)] + beats)
    case.idle(100)
    case.reset("fe")
    case.read(model.ADDR_ABORTS)
    case.read_tracker(11)
    case.wait()

    # while idle
    case.reset("fe")
    case.read_counters()
    return case


def errors(lanes):
    # R5 and S6: header errors, cut and overrun blocks, aborts
    case = Case("errors", 4, lanes)
    case.gaps(25)
    case.write(model.ADDR_CONTROL, control(peak_shift=2))
    small = layout(77, 3, 5, 0, 24)
    case.configure(6, small, process(0, 0), 0)
    channel = path_spectrum([(15.0, 1.0)], 80.0, 0.1)
    cfg = case.engine.trp_config(6)
    values = case.block_values(cfg, 0, 1, channel)
    beats = pack_res(values)

    # unknown tags, the first a single beat with ing_last
    case.raw([(header(5, 0), 1)])
    case.read(model.ADDR_HEADER_ERRORS)
    case.wait()
    case.raw([(header(15, 2), 0), (1, 0), (2, 1)])
    case.read(model.ADDR_HEADER_ERRORS)
    case.wait()

    # wrong lengths
    case.raw([(header(model.TAG_READ, 1, model.ADDR_ID), 0), (0, 1)])
    case.raw([(header(model.TAG_WRITE, 0, 0x40 + 4 * 6), 1)])
    case.read(0x40 + 4 * 6)
    case.raw([(header(model.TAG_WRITE, 1, 0x40 + 4 * 6), 0), (123, 0), (456, 1)])
    case.read(0x40 + 4 * 6)
    case.read(model.ADDR_HEADER_ERRORS)
    case.wait()
    case.null()

    # RE blocks rejected at the header
    fields = 6 << 44 | 0 << 39 | 1 << 27 | 1 << 19
    case.raw([(header(model.TAG_RE, len(beats), fields | 1 << 37), 0)] + [(b, 0) for b in beats[:-1]] + [(beats[-1], 1)])
    case.raw([(header(model.TAG_RE, len(beats) - 1, fields | 1 << 38), 0)] + [(b, 0) for b in beats[:-2]] + [(beats[-2], 1)])
    case.raw([(header(model.TAG_RE, len(beats), 6 << 44 | 12 << 39 | 1 << 38 | 1 << 27 | 1 << 19), 0)]
             + [(b, 0) for b in beats[:-1]] + [(beats[-1], 1)])
    case.read(model.ADDR_ABORTS)
    case.read(model.ADDR_HEADER_ERRORS)
    case.wait()

    # cut short, then overrun: both abort their occasion
    for sfn in (2, 3):
        case.block(6, 0, 0, sfn, 1, case.block_values(cfg, 0, 1, channel), 1, 0)
        second = pack_res(case.block_values(cfg, 1, 1, channel))
        fields = 6 << 44 | 1 << 39 | 1 << 37 | sfn << 27 | 1 << 19
        if sfn == 2:
            case.raw([(header(model.TAG_RE, len(second), fields), 0)] + [(b, 0) for b in second[:3]] + [(second[3], 1)])
        else:
            case.raw([(header(model.TAG_RE, len(second), fields), 0)] + [(b, 0) for b in second] + [(0, 1)])
        case.read(model.ADDR_ABORTS)
        case.wait()

    # a first block of another stream aborts the open occasion
    case.block(6, 0, 0, 4, 1, case.block_values(cfg, 0, 1, channel), 1, 0)
    symbols = list(range(12))
    for index, symbol in enumerate(symbols):
        case.block(6, 1, symbol, 4, 2, case.block_values(cfg, symbol, 2, channel), int(index == 0),
                   int(index == len(symbols) - 1))
    case.read(model.ADDR_ABORTS)
    case.wait()

    # a stray block of another stream is rejected, the open occasion goes on
    for index, symbol in enumerate(symbols):
        case.block(6, 0, symbol, 5, 1, case.block_values(cfg, symbol, 1, channel), int(index == 0),
                   int(index == len(symbols) - 1))
        if index == 5:
            case.block(6, 1, 0, 5, 1, case.block_values(cfg, 0, 1, channel), 0, 0)

    # a first block whose header carries ing_last, then a READ
    case.raw([(header(model.TAG_RE, len(beats), 6 << 44 | 1 << 38 | 1 << 37 | 6 << 27), 1)])
    case.read(model.ADDR_HEADER_ERRORS)
    case.wait()

    # counters past bit 6: one-beat errors, then a chain of first blocks in
    # which each one aborts the occasion before it
    case.gaps(0)
    case.raw([(header(4 + index % 12, 0), 1) for index in range(140)])
    for index in range(71):
        case.block(6, index % 2, 0, 100 + index, 1, case.block_values(cfg, 0, 1, channel), 1, 0)
    case.raw([(header(model.TAG_RE, len(beats), 6 << 44 | 1 << 39 | 1 << 37 | 100 << 27 | 1 << 19), 0), (beats[0], 1)])
    case.wait()
    case.read_counters()
    return case


def readback(lanes):
    # Registers, random report backpressure and the meeting cases of the
    # interface specification, Order of reports and responses
    case = Case("readback", 5, lanes)
    case.ready(50)
    # every register after power-up
    for addr in list(range(0x00, 0x09)) + [0x3F] + list(range(0x40, 0x100)):
        case.read(addr)
    case.wait()

    # read-only and unlisted addresses ignore writes, and START of TRP 0 keeps bits 11:0
    for addr in (0x00, 0x03, 0x04, 0x07, 0x43, 0x80, 0x81, 0x82, 0x83, 0x02, 0x20, 0xBE, 0xFF):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    case.write(model.ADDR_CONTROL, 0xFFFFFFFF)
    case.read(model.ADDR_CONTROL)
    case.wait()
    for addr in range(0x40, 0x80):
        case.read(addr)
    case.wait()
    case.write(model.ADDR_CONTROL, 0x00003331)
    case.read(model.ADDR_CONTROL)
    case.wait()
    case.write(model.ADDR_CONTROL, model.CONTROL_RESET)

    # every configuration bit of every TRP set, then cleared; fields are masked
    for value in (0xFFFFFFFF, 0):
        for addr in range(0x40, 0x80):
            case.write(addr, value)
        for addr in range(0x40, 0x80):
            case.read(addr)
        case.wait()

    channel_a = path_spectrum([(18.0, 1.0)], 45.0, 0.15)
    channel_b = path_spectrum([(44.4, 1.0)], 45.0, 0.55)
    case.configure(10, standard_layout(900), process(0, 0), 200)
    case.configure(11, standard_layout(901, n_prb=48), process(0, 4), -300)
    case.wait()

    # WRITE to a TRP whose occasion is in flight: kept until the next occasion
    cfg = case.engine.trp_config(10)
    case.block(10, 0, 2, 20, 0, case.block_values(cfg, 2, 0, channel_a), 1, 0)
    case.write(0x40 + 4 * 10, standard_layout(900, n_prb=40))
    case.read(0x40 + 4 * 10)
    for index, symbol in enumerate((3, 4, 5)):
        case.block(10, 0, symbol, 20, 0, case.block_values(cfg, symbol, 0, channel_a), 0, int(symbol == 5))

    # READ of tracker state right after the last block of its occasion
    case.occasion(11, 0, 20, 1, channel_b, four_symbols(), noise=2.0)
    case.read(0x80 + 4 * 22)
    case.read(0x81 + 4 * 22)

    # READ of a configuration register, then a WRITE to it before the report
    case.read(0x41 + 4 * 11)
    case.write(0x41 + 4 * 11, process(0, 4))
    case.read(model.ADDR_REPORTS)

    # WRITE and READ behind an RE block that waits in the FIFO: the occasion
    # keeps its configuration and its profile goes on
    cfg = case.engine.trp_config(11)
    case.block(11, 0, 2, 22, 1, case.block_values(cfg, 2, 1, channel_b), 1, 0)
    case.write(0x42 + 4 * 11, 0)
    case.read(0x42 + 4 * 11)
    case.read(0x80 + 4 * 22)
    for symbol in (3, 4, 5):
        case.block(11, 0, symbol, 22, 1, case.block_values(cfg, symbol, 1, channel_b), 0, int(symbol == 5))
    case.read(0x80 + 4 * 22)
    case.wait()

    # Report link held off across two occasions and a run of READs
    case.ready(0)
    case.occasion(10, 0, 24, 0, channel_a, [2, 3, 4], noise=2.0)
    for addr in (0x00, 0x04, 0x80 + 4 * 20, 0x81 + 4 * 20, 0x41 + 4 * 10):
        case.read(addr)
    case.occasion(11, 0, 24, 1, channel_b, four_symbols(), noise=2.0)
    # more than the 32 queue entries, so the parser holds and the link backs up
    for index in range(40):
        case.read((0x80 + 4 * 22 + index % 4) if index % 3 else model.ADDR_REPORTS)
    case.idle(2 * case.transform_fe_cycles() + 1000)
    case.ready(70)
    case.wait()
    case.read_counters()
    return case


def fullscale(lanes):
    # R1, R3 and S4: full-scale 45-degree inputs and exponent changes
    case = Case("fullscale", 6, lanes)
    case.ready(85)
    full = 32767

    # descrambled spectrum at full scale and 45 degrees: an impulse at tap 0
    case.configure(13, layout(1300, 0, 0, 0, 52), process(0, 0), 0)
    case.occasion(13, 0, 1, 0, constant_spectrum(full * (1 + 1j)), [0])

    # the same stream, weak, then strong, then weak: exponents change between occasions
    channel = path_spectrum([(52.7, 1.0)], 1.0)
    for sfn, amplitude in ((2, 300.0), (3, 9000.0), (4, 900.0)):
        case.occasion(13, 0, sfn, 0, lambda bins, a=amplitude: a * channel(bins), [0, 1], noise=amplitude / 40)

    # REs at 45 degrees and full scale, with eight repetitions of each symbol
    case.configure(13, layout(1301, 1, 1, 0, 24), process(4, 0), 0)
    corners = lambda bins: full * (case.rng.choice([-1, 1], len(bins)) + 1j * case.rng.choice([-1, 1], len(bins)))
    case.occasion(13, 1, 5, 0, None, range(4), reps=8, re_values=corners)

    # random full-scale spectrum
    case.configure(13, layout(1302, 0, 1, 0, 52), process(1, 2000), 0)
    case.occasion(13, 1, 6, 0, random_spectrum(case.rng, full), [0])

    # two windows whose largest components sum past 2^15 on the third
    # occasion, so the profile is halved jointly and its exponent grows; the
    # fourth is aligned to that exponent
    case.configure(12, layout(3000, 0, 0, 0, 52), process(0, 0), 0)
    strong = path_spectrum([(30.0, 1.0)], 26.0)
    for sfn, scale in ((1, 1.0), (2, 1.0), (3, 0.3), (4, 0.3)):
        case.occasion(12, 0, sfn, 0, lambda bins, a=scale: a * strong(bins), [0, 1])
    case.wait()

    # tiny powers with peak_shift 0, then a window of zeros
    case.write(model.ADDR_CONTROL, control(peak_shift=0))
    case.configure(15, layout(3100, 3, 5, 0, 24), process(0, 0, 1), 0)
    case.occasion(15, 0, 7, 0, path_spectrum([(61.3, 1.0)], 4.0, 0.2), [0])
    case.occasion(15, 1, 7, 0, path_spectrum([(20.0, 1.0)], 1.0, 0.7), [0])
    case.occasion(15, 1, 8, 0, constant_spectrum(0), [0])
    case.wait()

    # zero interpolation denominator: a weak path at tap 114 peaks at a power
    # of 1,373, below 2^11, so the threshold is 0, the first path is tap 0 and
    # taps 0 and 1 are both 0
    case.write(model.ADDR_CONTROL, control(threshold_shift=11, peak_shift=2))
    case.configure(14, layout(1400, 3, 0, 0, 24), process(0, 0, 1), 0)
    record = case.occasion(14, 0, 9, 0, path_spectrum([(114.0, 1.0)], 2.0), [0])
    assert record["result"]["no_path"], "the zero-denominator occasion found a first path"
    assert zero_denominator(case.engine.profiles[28].taps, 2, 11), "the occasion does not end on a zero denominator"
    case.wait()
    case.read_tracker(26)
    case.read_tracker(28)
    case.read_tracker(30)
    case.read_counters()
    return case


def r4_hazard(lanes):
    # R4: 172 PRBs, comb 12, offsets 0, 6, 3, 9, 1, 7; the block ending in
    # bins 2,049 and 2,061 (offset 9) comes first, so its end and the start
    # of the offset-1 block are as early as they can be in the FIFO backlog
    case = Case("r4_hazard", 7, lanes)
    case.configure(14, layout(1414, 3, 0, 0, 172), process(0, 0), 0)
    case.configure(15, layout(1515, 3, 0, 0, 24), process(0, 0), 0)
    channel = path_spectrum([(25.4, 1.0), (31.0, 0.5)], 40.0, 0.25)
    short = path_spectrum([(8.0, 1.0)], 200.0)
    for sfn, order in ((1, [3, 4, 0, 1, 2, 5]), (2, [0, 1, 2, 3, 4, 5])):
        case.occasion(15, 0, sfn, 0, short, [0])
        case.occasion(14, 0, sfn, 1, channel, order, noise=2.0)
    case.wait()
    case.read_counters()
    return case


def phase_steps(lanes):
    # R6, S2 and S3: phase steps above half a cycle per occasion, 20 ms and
    # 160 ms gaps, tracked with the right integer count
    case = Case("phase_steps", 8, lanes)
    case.ready(80)
    slots_per_frame = 10
    channel = path_spectrum([(24.0, 1.0)], 50.0)

    # 160-slot gaps need beta_shift 8 or more for the rate loop to settle
    case.write(model.ADDR_CONTROL, control(beta_shift=8))
    # S2: 10.2 cycles per occasion at 20 ms, rate seeded at 10.0
    case.configure(7, standard_layout(707), process(0, 0, 1), round(10.0 / 20 * 2 ** 24))
    # S3: 2.6 cycles per 160 ms, same slot number 16 frames apart
    case.configure(8, standard_layout(808, comb=0), process(0, 0, 2), round(2.5 / 160 * 2 ** 24))
    # R6: 0.70 cycle per 20 ms (10 ppb at 3.5 GHz), seeded at 0.6, then a slip
    case.configure(9, standard_layout(909), process(0, 0, 1), round(0.6 / 20 * 2 ** 24))
    case.wait()

    streams = {
        14: dict(trp=7, antenna=0, start=(10, 3), gap=20, step=10.2, count=4),
        17: dict(trp=8, antenna=1, start=(30, 7), gap=160, step=2.6, count=3),
        18: dict(trp=9, antenna=0, start=(50, 5), gap=20, step=0.7, count=3),
    }
    occasions = {stream: [] for stream in streams}
    truths = {stream: [] for stream in streams}
    for index in range(4):
        for stream, plan in streams.items():
            if index >= plan["count"]:
                continue
            time = plan["start"][0] * slots_per_frame + plan["start"][1] + index * plan["gap"]
            truth = 0.1 + plan["step"] * index
            if stream == 18 and index == 2:
                truth += 0.35
            symbols = [2, 3] if plan["trp"] == 8 else four_symbols()
            desc = case.occasion(plan["trp"], plan["antenna"], time // slots_per_frame, time % slots_per_frame,
                                 lambda bins, p=truth: channel(bins) * np.exp(2j * np.pi * p), symbols, noise=2.0)
            occasions[stream].append(desc)
            truths[stream].append(truth)
    case.wait()
    for stream in streams:
        case.read_tracker(stream)

    # mu = 1: 20 slots a frame, 160 ms apart
    case.write(model.ADDR_CONTROL, control(mu=1, beta_shift=31))
    case.configure(7, standard_layout(707), process(0, 0, 1), round(3.2 / 320 * 2 ** 24))
    for index in range(2):
        time = 12 * 20 + 13 + index * 320
        truth = 0.3 + 3.3 * index
        desc = case.occasion(7, 1, time // 20, time % 20, lambda bins, p=truth: channel(bins) * np.exp(2j * np.pi * p),
                             four_symbols(), noise=2.0)
        occasions.setdefault(15, []).append(desc)
        truths.setdefault(15, []).append(truth)
    case.wait()
    case.read_tracker(15)

    # mu = 2 and 3 on the same tracker, the slot field up to 79
    for mu, (sfn, slot) in ((2, (20, 37)), (3, (21, 79))):
        case.write(model.ADDR_CONTROL, control(mu=mu))
        case.occasion(7, 1, sfn, slot, channel, four_symbols(), noise=2.0)
        case.wait()
        case.read_tracker(15)
    case.read_counters()

    for stream in (14, 17, 15):
        check_tracking(occasions[stream], truths[stream])
    check_tracking(occasions[18][:2], truths[18][:2])
    assert occasions[18][2]["result"]["slip"], "the 0.35-cycle step was not flagged as a slip"
    return case


def profile_restart(lanes):
    # S5: profile restart after the configured number of occasions and on reconfiguration
    case = Case("profile_restart", 9, lanes)
    channel = path_spectrum([(60.0, 1.0)], 40.0, 0.45)
    case.configure(8, standard_layout(818), process(0, 8, 2), 100)
    case.configure(9, standard_layout(919), process(0, 8, 0), 100)
    for sfn in (1, 3, 5):
        case.occasion(8, 0, sfn, 2, channel, four_symbols(), noise=3.0)
    case.occasion(9, 0, 1, 4, channel, four_symbols(), noise=3.0)
    case.occasion(9, 0, 3, 4, channel, four_symbols(), noise=3.0)
    case.occasion(9, 1, 3, 4, channel, four_symbols(), noise=3.0)
    case.wait()
    case.read_tracker(18)

    # rewriting an unchanged value restarts both streams of the TRP
    case.write(0x41 + 4 * 9, process(0, 8, 0))
    case.read_tracker(18)
    case.occasion(9, 0, 5, 4, channel, four_symbols(), noise=3.0)
    case.occasion(9, 1, 5, 4, channel, four_symbols(), noise=3.0)
    case.wait()
    case.read_tracker(18)
    case.read_tracker(19)

    # a first path 14 dB below the peak: found at threshold_shift 5, not at 3
    case.gaps(20)
    weak = path_spectrum([(40.0, 0.2), (60.0, 1.0)], 40.0, 0.45)
    case.configure(10, standard_layout(2020, k_offset=3), process(0, 8, 1), 0)
    case.occasion(10, 0, 7, 1, weak, four_symbols(), noise=2.0)
    case.wait()
    case.write(model.ADDR_CONTROL, control(threshold_shift=5, peak_shift=2))
    case.occasion(10, 0, 9, 1, weak, four_symbols(), noise=2.0)
    case.wait()
    case.read_counters()
    return case


def short_reset(lanes):
    # each reset held for the 8 fe_clk cycles that the interface specification
    # allows, in mid-packet, with the access right after it
    case = Case("short_reset", 11, lanes)
    case.configure(3, standard_layout(303), process(1, 5), 77)
    case.write(model.ADDR_CONTROL, control(threshold_shift=4))
    case.wait()
    case.raw([(header(model.TAG_WRITE, 1, 0x40 + 4 * 3), 0)])
    case.reset("fe", offer=0x5555, shortest=True)
    case.read(0x40 + 4 * 3)
    case.read(model.ADDR_CONTROL)
    case.wait()
    case.raw([(header(model.TAG_WRITE, 1, 0x41 + 4 * 3), 0)])
    case.reset("core", phase=1, offer=0x5555, shortest=True)
    case.read(0x40 + 4 * 3)
    case.read(model.ADDR_CONTROL)
    case.wait()
    case.reset("core", phase=2, shortest=True)
    case.read(model.ADDR_ID)
    case.wait()
    case.read_counters()
    return case


def streams(lanes):
    # every stream through two occasions: per-stream profile and tracker state
    case = Case("streams", 10, lanes)
    case.ready(90)
    for trp in range(16):
        case.configure(trp, layout(500 + 211 * trp, 0, trp % 2, 0, 52), process(0, 2 * trp, 0),
                       (trp - 8) * 40000)
    case.wait()
    for sfn in (40, 42):
        for stream in range(32):
            trp, antenna = stream >> 1, stream & 1
            channel = path_spectrum([(8.0 + 3.3 * stream, 1.0)], 50.0, 0.03 * stream + 0.1 * sfn)
            case.occasion(trp, antenna, sfn, stream % 10, channel, [0], noise=2.0)
    case.wait()
    for addr in range(0x80, 0x100):
        case.read(addr)
    case.read_counters()
    return case


# Each start sets and clears every bit of start_prb at every comb size, and
# with 4,095 every bit of the step count N = (24 / K) * start_prb that K allows.
START_PRBS = (0, 1, 100, 158, 2176, 4095)


def add_starts(case):
    # Resources above point A, one clean path per occasion. Between the
    # occasions of one comb size only START is written, so each must restart.
    case.write(model.ADDR_CONTROL, control(peak_shift=1))
    trp = 2
    index = 0
    for comb in range(4):
        window_word = 12 + 9 * comb
        case.write(0x40 + 4 * trp, layout(1700 + 311 * comb, comb, comb, 0, 24))
        case.write(0x41 + 4 * trp, process(0, window_word, 0))
        for start in START_PRBS:
            delay = 4 * window_word + 20 + 13.37 * (index % 6)
            case.write(0x43 + 4 * trp, start)
            record = case.occasion(trp, index % 2, 20 + index, (3 * index) % 10,
                                   path_spectrum([(delay, 1.0)], 2000.0, 0.07 * index), range(6))
            record.update(comb=comb, start_prb=start, delay_taps=delay)
            index += 1
        case.wait()

    # START keeps bits 11:0
    case.read(0x43 + 4 * trp)
    case.wait()
    case.write(0x43 + 4 * trp, 0xFFFFF123)
    case.read(0x43 + 4 * trp)
    case.wait()


SEED_RATE_ERROR = 0.002       # cycle per slot, seed above the true rate
SEED_OCCASIONS = 30
SEED_GAP = 40                 # slots, 20 ms at mu = 1

# TRP, PROCESS occasions, true rate in cycle per slot, path delay in taps, n_prb
SEED_STREAMS = (
    (4, 0, 0.0123, 61.4, 24),
    (5, 15, 0.0173, 83.8, 32),
)


def add_seed_error(case):
    # Rate seeds 0.002 cycle per slot above the true rate, tracked over 30
    # occasions while one profile runs on and the other restarts after 15
    case.write(model.ADDR_CONTROL, control(mu=1, peak_shift=1))
    for trp, occasions, rate, delay, n_prb in SEED_STREAMS:
        case.configure(trp, layout(2400 + trp, 3, trp % 12, 0, n_prb), process(0, int(delay // 4) - 10, occasions),
                       round((rate + SEED_RATE_ERROR) * 2 ** 24))
    case.wait()

    for index in range(SEED_OCCASIONS):
        for trp, occasions, rate, delay, n_prb in SEED_STREAMS:
            time = 100 * 20 + 7 + SEED_GAP * index
            carrier = 0.1 * trp + SEED_GAP * rate * index
            record = case.occasion(trp, 0, time // 20, time % 20, path_spectrum([(delay, 1.0)], 3000.0, carrier),
                                   range(12))
            record.update(carrier=carrier, delay_taps=delay)
    case.wait()
    for trp, *_ in SEED_STREAMS:
        case.read_tracker(2 * trp)


def start_prb_seed(lanes):
    # Both parts share one run, since the sign-off bench takes at most 12
    case = Case("start_prb_seed", 12, lanes)
    add_starts(case)
    add_seed_error(case)
    case.read_counters()
    return case


RUNS = [workload, core_reset, fe_reset, errors, readback, fullscale, r4_hazard, phase_steps, profile_restart, streams,
        short_reset, start_prb_seed]


def main():
    lanes = top_lanes()
    os.makedirs(CASES, exist_ok=True)
    for run in RUNS:
        case = run(lanes)
        program, expected = case.finish()
        case.save()
        errors_seen = [check_transform(record) for record in case.engine.occasions if "spectrum" in record]
        worst = max(errors_seen) if errors_seen else 0.0
        print("%-16s %5d program words %5d report beats, %2d transforms, worst transform error %.2f LSB"
              % (case.name, program, expected, len(errors_seen), worst))


if __name__ == "__main__":
    main()
