import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ifft  # noqa: E402
import ingress  # noqa: E402
import phase  # noqa: E402
import profile  # noqa: E402
import report  # noqa: E402

# TAGS AND REGISTERS
TAG_NULL = ingress.TAG_NULL
TAG_WRITE = ingress.TAG_WRITE
TAG_READ = ingress.TAG_READ
TAG_RE = ingress.TAG_RE
TAG_REPORT = report.TAG_REPORT
TAG_RESPONSE = report.TAG_RESPONSE
CONTROL_RESET = report.CONTROL_RESET
ADDR_ID = report.ADDR_ID
ADDR_CONTROL = report.ADDR_CONTROL
ADDR_TRANSFORM_CYCLES = report.ADDR_TRANSFORM_CYCLES
ADDR_REPORTS = report.ADDR_REPORTS
ADDR_ABORTS = report.ADDR_ABORTS
ADDR_HEADER_ERRORS = report.ADDR_HEADER_ERRORS
ADDR_SLIPS = report.ADDR_SLIPS

# a READ of these is formed when every earlier report has left
FORMED_LATE = (ADDR_CONTROL, ADDR_ABORTS, ADDR_HEADER_ERRORS)

# EXPECTED BEAT KINDS
EXACT = 1
TRANSFORM_CYCLES = 2

POINTS = ifft.POINTS


def transform_cycles(lanes):
    return 13 * (4092 // lanes + 10)


# RE BLOCK HELPERS FOR VECTOR GENERATION
def block_bins(cfg, symbol):
    size = ingress.comb_size(cfg["comb"])
    offset = ingress.comb_offset(cfg["comb"], cfg["k_offset"], symbol - cfg["l_start"])
    return np.arange(ingress.re_count(cfg["n_prb"], cfg["comb"]), dtype=np.int64) * size + offset


def scrambling(cfg, slot, symbol):
    """QPSK symbols (a + jb) of the block, a and b in {-1, 1}."""
    bits = np.array(ingress.block_bits(cfg, slot, symbol))
    return (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])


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
        self.registers = report.Registers()
        self.phase = phase.PhaseUnit()
        self.profiles = profile.new_state()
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
                self.registers.write(command[1], command[2])
            elif command[0] == "read":
                self._read(command[1])
            else:
                self._measure(*command[1:])

    # READ-BACK
    def _levels(self):
        return {
            "transform_cycles": transform_cycles(self.lanes) if self.transformed else 0,
            "aborts": self.ingress.aborts,
            "header_errors": self.ingress.header_errors,
        }

    def _read(self, addr):
        # A response is formed some cycles after its READ is parsed, and only
        # after every earlier report has left. Registers that later packets can
        # change are therefore formed at the next sync point, and a change in
        # between is an error of the vectors unless an earlier report was
        # still pending (the meeting case of a READ before a WRITE).
        index = len(self.expected)
        self._put(report.response_beats(addr, 0))
        if addr in FORMED_LATE or report.TRP_BASE <= addr < report.TRACKER_BASE:
            value = self.registers.read(addr, self._levels(), self.phase.readback)
            self.deferred.append((index, addr, value, self.report_pending))
        else:
            self._respond(index, addr)

    def _respond(self, index, addr):
        value = self.registers.read(addr, self._levels(), self.phase.readback)
        beats = report.response_beats(addr, value)
        kind = TRANSFORM_CYCLES if addr == ADDR_TRANSFORM_CYCLES and self.transformed else EXACT
        self.expected[index:index + 2] = [(EXACT,) + beats[0], (kind,) + beats[1]]
        return value

    def _form_deferred(self):
        for index, addr, value, pending in self.deferred:
            if self._respond(index, addr) != value and not pending:
                raise RuntimeError("READ of 0x%02x meets a later packet that changes it" % addr)
        self.deferred = []

    def sync(self):
        """Every queued report has left the link."""
        self._form_deferred()
        self.report_pending = False
        self.delivered = len(self.expected)
        return self.delivered

    def _put(self, beats):
        self.expected.extend((EXACT, data, last) for data, last in beats)

    # OCCASIONS
    def _measure(self, stream, sfn, slot, aborted):
        record = {"stream": stream, "sfn": sfn, "slot": slot, "aborted": aborted}
        self.registers.reports += 1
        self.report_pending = True
        self.occasions.append(record)
        if aborted:
            self._put(report.aborted_beats(stream, sfn, slot))
            return

        desc, words = self.ingress.releases.pop(0)
        points = [point for word in words for point in ifft.unpack_word(word)]
        samples, shifts = ifft.transform(points, desc["big13"], desc["big14"])
        self.transformed = True
        desc = dict(desc, exponent=desc["ingress_shift"] + sum(shifts))

        ctrl = self.registers.ctrl()
        anew = profile.starts_anew(self.profiles[stream], desc)
        removed = self.phase.ramp(stream, sfn, slot, anew, ctrl["mu"])
        taps = profile.window_taps(samples, desc["window_word"])
        path = profile.occasion(self.profiles, desc, taps, removed, ctrl["peak_shift"], ctrl["threshold_shift"])
        result = self.phase.track(path, ctrl["mu"], ctrl["beta_shift"])
        self.registers.slips += result["slip"]

        record.update(exponent=desc["exponent"], result=result, path=path,
                      samples=np.array([complex(i, q) for i, q in samples]),
                      tracker=vars(self.phase.streams[stream]).copy())
        self._put(report.report_beats(result))
