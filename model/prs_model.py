import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ifft  # noqa: E402
import ingress  # noqa: E402
import phase  # noqa: E402
import profile  # noqa: E402

# TAGS AND REGISTERS
TAG_NULL = ingress.TAG_NULL
TAG_WRITE = ingress.TAG_WRITE
TAG_READ = ingress.TAG_READ
TAG_RE = ingress.TAG_RE
TAG_REPORT = 1
TAG_RESPONSE = 2
BLOCK_ID = 0x50525331
CONTROL_RESET = 0x00003330
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_TRANSFORM_CYCLES = 0x03
ADDR_REPORTS = 0x04
ADDR_ABORTS = 0x05
ADDR_HEADER_ERRORS = 0x06
ADDR_SLIPS = 0x07
CONTROL_FIELDS = 0x0000FFF3
TRP_FIELDS = (0x7FFFFFFF, 0x0007FFFF, 0xFFFFFFFF, 0)

# EXPECTED BEAT KINDS
EXACT = 1
TRANSFORM_CYCLES = 2

POINTS = ifft.POINTS


def mask(value, bits):
    return value & ((1 << bits) - 1)


def transform_cycles(lanes):
    return 13 * (-(-4096 // lanes) + 9)


def control_fields(value):
    return {
        "mu": mask(value, 2),
        "threshold_shift": mask(value >> 4, 4),
        "peak_shift": mask(value >> 8, 3),
        "beta_shift": mask(value >> 11, 5),
    }


# RE BLOCK HELPERS FOR VECTOR GENERATION
def block_bins(cfg, symbol):
    size = ingress.comb_size(cfg["comb"])
    offset = ingress.comb_offset(cfg["comb"], cfg["k_offset"], symbol - cfg["l_start"])
    return np.arange(ingress.re_count(cfg["n_prb"], cfg["comb"]), dtype=np.int64) * size + offset


def scrambling(cfg, slot, symbol):
    """QPSK symbols (a + jb) of the block, a and b in {-1, 1}."""
    count = ingress.re_count(cfg["n_prb"], cfg["comb"])
    bits = np.array(ingress.gold_bits(ingress.c_init(cfg["seq_id"], slot, symbol), 2 * count))
    return (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])


def report_beats(result, aborted):
    beat0 = TAG_REPORT << 60
    beat0 |= result["stream"] << 55
    beat0 |= result["sfn"] << 45
    beat0 |= result["slot"] << 37
    if aborted:
        return [beat0 | 1 << 3, 0, 0]
    beat0 |= result["exponent"] << 31
    beat0 |= result["occasion_count"] << 27
    beat0 |= result["no_path"] << 2
    beat0 |= result["slip"] << 1
    beat0 |= result["measured"]
    beat1 = result["peak"] << 32
    beat2 = 0
    if result["measured"]:
        beat1 |= result["delay"]
        beat2 = result["residual"] << 48 | result["cycles"] << 16 | result["phase_frac"]
    return [beat0, beat1, beat2]


class Engine:
    """Packet-level model of prs_engine. Ingress beats and reset events go in,
    the report-link beats come out in order, built from the unit models."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.expected = []
        self.delivered = 0
        self.occasions = []
        self.reset_core()

    # RESETS
    def reset_core(self):
        # reports and responses not yet on the link are lost
        del self.expected[self.delivered:]
        self.ingress = ingress.Ingress()
        self.phase = phase.PhaseUnit()
        self.profiles = profile.new_state()
        self.control = CONTROL_RESET
        self.reports = 0
        self.slips = 0
        self.transformed = False
        self.taken = 0
        self.deferred = []
        self.report_pending = False

    def reset_fe(self):
        self.ingress.front_end_reset()
        self._commands()

    # INGRESS
    def beat(self, data, last):
        if self.ingress.state == "header" and data >> 60 == TAG_RE:
            self._form_deferred()
        self.ingress.beat(data, last)
        self._commands()

    def trp_config(self, trp):
        return self.ingress.registers.config(trp)

    def _commands(self):
        while self.taken < len(self.ingress.commands):
            command = self.ingress.commands[self.taken]
            self.taken += 1
            if command[0] == "write":
                if command[1] == ADDR_CONTROL:
                    self.control = command[2] & CONTROL_FIELDS
            elif command[0] == "read":
                self._read(command[1])
            else:
                self._measure(*command[1:])

    # READ-BACK
    def _register(self, addr):
        if addr == ADDR_ID:
            return BLOCK_ID
        if addr == ADDR_CONTROL:
            return self.control
        if addr == ADDR_TRANSFORM_CYCLES:
            return transform_cycles(self.lanes) if self.transformed else 0
        if addr == ADDR_REPORTS:
            return mask(self.reports, 16)
        if addr == ADDR_ABORTS:
            return self.ingress.aborts
        if addr == ADDR_HEADER_ERRORS:
            return self.ingress.header_errors
        if addr == ADDR_SLIPS:
            return mask(self.slips, 16)
        if 0x40 <= addr < 0x80:
            values = self.ingress.registers.values[(addr - 0x40) >> 2] + [0]
            return values[addr & 3] & TRP_FIELDS[addr & 3]
        if addr >= 0x80:
            return self.phase.readback((addr - 0x80) >> 2, addr & 3)
        return 0

    def _read(self, addr):
        self.expected.append((EXACT, TAG_RESPONSE << 60 | addr, 0))
        index = len(self.expected)
        self.expected.append(None)
        if addr >= 0x80 or not self.report_pending:
            self._respond(index, addr)
        else:
            # formed after the earlier report has left, so later WRITEs count
            self.deferred.append((index, addr))

    def _respond(self, index, addr):
        kind = TRANSFORM_CYCLES if addr == ADDR_TRANSFORM_CYCLES and self.transformed else EXACT
        self.expected[index] = (kind, self._register(addr), 1)

    def _form_deferred(self):
        for index, addr in self.deferred:
            self._respond(index, addr)
        self.deferred = []

    def sync(self):
        """Every queued report has left the link."""
        self._form_deferred()
        self.report_pending = False
        self.delivered = len(self.expected)
        return self.delivered

    # OCCASIONS
    def _measure(self, stream, sfn, slot, aborted):
        record = {"stream": stream, "sfn": sfn, "slot": slot, "aborted": aborted}
        if aborted:
            self._queue(record, report_beats(record, True))
            return

        desc, words = self.ingress.releases.pop(0)
        points = [point for word in words for point in ifft.unpack_word(word)]
        samples, shifts = ifft.transform(points, desc["big13"], desc["big14"])
        self.transformed = True
        desc = dict(desc, exponent=desc["ingress_shift"] + sum(shifts))

        ctrl = control_fields(self.control)
        anew = profile.starts_anew(self.profiles[stream], desc)
        removed = self.phase.ramp(stream, sfn, slot, anew, ctrl["mu"])
        taps = profile.window_taps(samples, desc["window_word"])
        path = profile.occasion(self.profiles, desc, taps, removed, ctrl["peak_shift"], ctrl["threshold_shift"])
        result = self.phase.track(path, ctrl["mu"], ctrl["beta_shift"])
        self.slips += result["slip"]

        record.update(exponent=desc["exponent"], result=result, path=path,
                      samples=np.array([complex(i, q) for i, q in samples]),
                      tracker=vars(self.phase.streams[stream]).copy())
        self._queue(record, report_beats(result, False))

    def _queue(self, record, beats):
        self.reports += 1
        self.report_pending = True
        for index, beat in enumerate(beats):
            self.expected.append((EXACT, beat, int(index == len(beats) - 1)))
        self.occasions.append(record)
