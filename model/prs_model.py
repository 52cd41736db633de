import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import profile as profile_unit  # noqa: E402

# SIZES
POINTS = 8192
STREAMS = 32
TRPS = 16
COMB_SIZES = (2, 4, 6, 12)
KPRIME = {
    2: (0, 1),
    4: (0, 2, 1, 3),
    6: (0, 3, 1, 4, 2, 5),
    12: (0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11),
}

# TAGS AND REGISTERS
TAG_NULL = 0
TAG_WRITE = 1
TAG_READ = 2
TAG_RE = 3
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

# EXPECTED BEAT KINDS
EXACT = 1
TRANSFORM_CYCLES = 2


def mask(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = mask(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def transform_cycles(lanes):
    return 13 * (-(-4096 // lanes) + 9)


# GOLD SEQUENCE
GOLD_OFFSET = 1600
_X1 = [1] + [0] * 30
while len(_X1) < GOLD_OFFSET + 2 * 3264 + 8:
    n = len(_X1) - 31
    _X1.append(_X1[n + 3] ^ _X1[n])


def gold_bits(c_init, count):
    x2 = [(c_init >> i) & 1 for i in range(31)]
    while len(x2) < GOLD_OFFSET + count:
        n = len(x2) - 31
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return np.array([_X1[GOLD_OFFSET + n] ^ x2[GOLD_OFFSET + n] for n in range(count)], dtype=np.int64)


def c_init(seq_id, slot, symbol):
    value = (1 << 22) * (seq_id >> 10)
    value += (1 << 10) * (14 * slot + symbol + 1) * (2 * (seq_id % 1024) + 1)
    value += seq_id % 1024
    return value % (1 << 31)


def bitrev13(values):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(13):
        result |= ((values >> bit) & 1) << (12 - bit)
    return result


def comb_size(code):
    return COMB_SIZES[code]


def re_count(cfg):
    return cfg["n_prb"] * 12 // comb_size(cfg["comb"])


def block_beats(cfg):
    return (re_count(cfg) + 1) // 2


# INGRESS ARITHMETIC
def descramble(res_i, res_q, seq_id, slot, symbol, shift):
    bits = gold_bits(c_init(seq_id, slot, symbol), 2 * len(res_i))
    a = 1 - 2 * bits[0::2]
    b = 1 - 2 * bits[1::2]
    d_i = a * res_i + b * res_q
    d_q = a * res_q - b * res_i
    return d_i >> shift, d_q >> shift, d_i, d_q


def block_bins(desc, symbol):
    k = comb_size(desc["comb"])
    index = symbol - desc["l_start"]
    offset = (desc["k_offset"] + KPRIME[k][index % k]) % k
    return np.arange(re_count(desc), dtype=np.int64) * k + offset


class Store:
    """Working store in point order, with the ingress unit's sticky flags."""

    def __init__(self):
        self.re = np.zeros(POINTS, dtype=np.int64)
        self.im = np.zeros(POINTS, dtype=np.int64)
        self.largest = 0

    def add(self, points, add_i, add_q):
        # every bin appears once in a block, so one vector step per block
        new_i = np.clip(self.re[points] + add_i, -32768, 32767)
        new_q = np.clip(self.im[points] + add_q, -32768, 32767)
        self.re[points] = new_i
        self.im[points] = new_q
        if len(points):
            self.largest = max(self.largest, int(np.abs(new_i).max()), int(np.abs(new_q).max()))


# IFFT ARITHMETIC
def _twiddle_tables():
    cosine = np.zeros(POINTS, dtype=np.int64)
    sine = np.zeros(POINTS, dtype=np.int64)
    for e in range(POINTS):
        cosine[e], sine[e] = profile_unit.twiddle(e)
    return cosine, sine


TWIDDLE_C, TWIDDLE_S = _twiddle_tables()


def rnd(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def pass_shift(largest):
    if largest >= 1 << 14:
        return 2
    if largest >= 1 << 13:
        return 1
    return 0


def transform(re, im, largest):
    """Radix-2 decimation in time on bit-reversed input; returns samples in
    natural order and the 13 pass shifts."""
    re = re.copy()
    im = im.copy()
    shifts = []
    index = np.arange(POINTS)
    for stage in range(13):
        shift = pass_shift(largest)
        shifts.append(shift)
        p = index[(index >> stage) & 1 == 0]
        q = p + (1 << stage)
        e = (p & ((1 << stage) - 1)) << (12 - stage)
        c = TWIDDLE_C[e]
        s = TWIDDLE_S[e]
        t_i = rnd(c * re[q] - s * im[q], 15)
        t_q = rnd(c * im[q] + s * re[q], 15)
        p_i = rnd(re[p] + t_i, shift)
        p_q = rnd(im[p] + t_q, shift)
        q_i = rnd(re[p] - t_i, shift)
        q_q = rnd(im[p] - t_q, shift)
        re[p], im[p], re[q], im[q] = p_i, p_q, q_i, q_q
        largest = int(max(np.abs(re).max(), np.abs(im).max()))
        if largest > 32767:
            raise ArithmeticError("pass %d wrote %d, outside 16 bits" % (stage, largest))
    return re, im, shifts


# CARRIER PHASE
CORDIC_STAGES = 16
CORDIC_ANGLES = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 65536 + 0.5)) for i in range(CORDIC_STAGES)]


def cordic_angle(value_i, value_q):
    x = value_i
    y = value_q
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768
    for stage in range(CORDIC_STAGES):
        if y > 0:
            x, y = x + (y >> stage), y - (x >> stage)
            angle += CORDIC_ANGLES[stage]
        else:
            x, y = x - (y >> stage), y + (x >> stage)
            angle -= CORDIC_ANGLES[stage]
    return mask(angle, 16)


class Tracker:
    def __init__(self):
        self.initialized = False
        self.phase = 0
        self.rate = 0
        self.last_time = 0


def elapsed(time, last_time, slots_per_frame):
    return (time - last_time) % (1024 * slots_per_frame)


def predicted_phase(tracker, time, slots_per_frame):
    dt = elapsed(time, tracker.last_time, slots_per_frame)
    return signed(tracker.phase + ((tracker.rate * dt) >> 8), 48)


class Ramp:
    def __init__(self):
        self.phase = 0
        self.rate = 0
        self.time = 0


def latch_ramp(ramp, tracker, time, slots_per_frame):
    if tracker.initialized:
        ramp.phase = mask(predicted_phase(tracker, time, slots_per_frame), 16)
    else:
        ramp.phase = 0
    ramp.rate = tracker.rate
    ramp.time = time


def removed_phase(ramp, time):
    return mask(ramp.phase + ((ramp.rate * (time - ramp.time)) >> 8), 16)


def update_tracker(tracker, path, time, ctrl):
    """Returns (phase fraction, cycles, residual, slip) after the update."""
    meas = mask(cordic_angle(path["tap_i"], path["tap_q"]) + path["removed"], 16)
    if not tracker.initialized or path["restart"]:
        tracker.phase = meas
        tracker.rate = signed(path["rate_seed"], 32)
        tracker.initialized = True
        residual = 0
    else:
        pred = predicted_phase(tracker, time, ctrl["slots_per_frame"])
        residual = signed(meas - pred, 16)
        tracker.phase = signed(pred + residual, 48)
        tracker.rate = signed(tracker.rate + ((residual << 8) >> ctrl["beta_shift"]), 32)
    tracker.last_time = time
    slip = int(abs(residual) > 16384)
    return mask(tracker.phase, 16), mask(tracker.phase >> 16, 32), residual, slip


# REPORT FORMATTING
def report_beats(result):
    beat0 = TAG_REPORT << 60
    beat0 |= result["stream"] << 55
    beat0 |= result["sfn"] << 45
    beat0 |= result["slot"] << 37
    beat1 = 0
    beat2 = 0
    if result["aborted"]:
        beat0 |= 1 << 3
        return [beat0, beat1, beat2]
    beat0 |= result["exponent"] << 31
    beat0 |= result["occasion_count"] << 27
    beat0 |= result["no_path"] << 2
    beat0 |= result["slip"] << 1
    beat0 |= result["measured"]
    beat1 = result["peak"] << 32
    if result["measured"]:
        beat1 |= result["delay"]
        beat2 = mask(result["residual"], 16) << 48
        beat2 |= result["cycles"] << 16
        beat2 |= result["phase_frac"]
    return [beat0, beat1, beat2]


# CONFIGURATION
def layout_fields(value):
    return {
        "seq_id": mask(value, 12),
        "comb": mask(value >> 12, 2),
        "k_offset": mask(value >> 14, 4),
        "l_start": mask(value >> 18, 4),
        "n_prb": mask(value >> 22, 9),
    }


def process_fields(value):
    return {
        "ingress_shift": mask(value, 4),
        "window_word": mask(value >> 4, 11),
        "occasions": mask(value >> 15, 4),
    }


def control_fields(value):
    return {
        "mu": mask(value, 2),
        "slots_per_frame": 10 << mask(value, 2),
        "threshold_shift": mask(value >> 4, 4),
        "peak_shift": mask(value >> 8, 3),
        "beta_shift": mask(value >> 11, 5),
    }


class Engine:
    """Packet-level model of prs_engine: ingress beats and reset events in,
    report-link beats out, in order."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.expected = []
        self.occasions = []
        self.reset_core()

    # RESETS
    def reset_core(self):
        self.control = CONTROL_RESET
        self.layout = [0] * TRPS
        self.process = [0] * TRPS
        self.rate_seed = [0] * TRPS
        self.restart = [False] * STREAMS
        self.reports = 0
        self.aborts = 0
        self.header_errors = 0
        self.slips = 0
        self.transformed = False
        self.profiles = profile_unit.new_state()
        self.trackers = [Tracker() for _ in range(STREAMS)]
        self.ramps = [Ramp() for _ in range(STREAMS)]
        self.deferred = []
        self.report_pending = False
        self._reset_parser()
        self.open = None

    def reset_fe(self):
        self._reset_parser()
        if self.open is not None:
            self._abort()

    def _reset_parser(self):
        self.state = "discard"
        self.packet = None

    # REGISTERS
    def _trp_cfg(self, trp):
        cfg = layout_fields(self.layout[trp])
        cfg.update(process_fields(self.process[trp]))
        cfg["rate_seed"] = self.rate_seed[trp]
        return cfg

    def _write(self, addr, data):
        if addr == ADDR_CONTROL:
            self.control = data & 0xFFF3
        elif 0x40 <= addr < 0x80 and (addr & 3) != 3:
            trp = (addr - 0x40) >> 2
            reg = addr & 3
            if reg == 0:
                self.layout[trp] = mask(data, 31)
            elif reg == 1:
                self.process[trp] = mask(data, 19)
            else:
                self.rate_seed[trp] = mask(data, 32)
            self.restart[2 * trp] = True
            self.restart[2 * trp + 1] = True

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
            return mask(self.aborts, 16)
        if addr == ADDR_HEADER_ERRORS:
            return mask(self.header_errors, 16)
        if addr == ADDR_SLIPS:
            return mask(self.slips, 16)
        if 0x40 <= addr < 0x80:
            trp = (addr - 0x40) >> 2
            return [self.layout[trp], self.process[trp], self.rate_seed[trp], 0][addr & 3]
        if addr >= 0x80:
            tracker = self.trackers[(addr - 0x80) >> 2]
            reg = addr & 3
            if reg == 0:
                return mask(tracker.phase, 16) | (int(tracker.initialized) << 16)
            if reg == 1:
                return mask(tracker.phase >> 16, 32)
            if reg == 2:
                return mask(tracker.rate, 32)
            return mask(tracker.last_time, 17)
        return 0

    def _read(self, addr):
        self.expected.append((EXACT, (TAG_RESPONSE << 60) | addr, 0))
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

    def sync(self):
        """The link has been idle long enough for every queued report to leave."""
        self._form_deferred()
        self.report_pending = False
        return len(self.expected)

    def _form_deferred(self):
        for index, addr in self.deferred:
            self._respond(index, addr)
        self.deferred = []

    # PARSER
    def beat(self, data, last):
        if self.state == "discard":
            if last:
                self.state = "header"
            return
        if self.state == "header":
            self._header(data, last)
            return
        self._payload(data, last)

    def _error(self, last):
        self.header_errors += 1
        self.state = "header" if last else "discard"

    def _header(self, data, last):
        tag = data >> 60
        length = mask(data >> 48, 12)
        if tag == TAG_NULL:
            if length != 0 or not last:
                self._error(last)
            return
        if tag == TAG_READ:
            if length != 0 or not last:
                self._error(last)
                return
            self._read(mask(data, 8))
            return
        if tag == TAG_WRITE:
            if length != 1 or last:
                self._error(last)
                return
            self.packet = {"tag": TAG_WRITE, "addr": mask(data, 8)}
            self.state = "payload"
            return
        if tag == TAG_RE:
            self._re_header(data, length, last)
            return
        self._error(last)

    def _re_header(self, data, length, last):
        self._form_deferred()
        fields = {
            "trp": mask(data >> 44, 4),
            "antenna": mask(data >> 43, 1),
            "symbol": mask(data >> 39, 4),
            "first": mask(data >> 38, 1),
            "last": mask(data >> 37, 1),
            "sfn": mask(data >> 27, 10),
            "slot": mask(data >> 19, 8),
        }
        stream = 2 * fields["trp"] + fields["antenna"]
        if fields["first"]:
            cfg = self._trp_cfg(fields["trp"])
        elif self.open is not None and self.open["stream"] == stream:
            cfg = self.open
        else:
            self._error(last)
            return
        index = fields["symbol"] - cfg["l_start"]
        if length != block_beats(cfg) or last or not 0 <= index <= 11:
            self._error(last)
            return
        if fields["first"]:
            if self.open is not None:
                self._abort()
            desc = dict(cfg)
            desc.update(stream=stream, sfn=fields["sfn"], slot=fields["slot"], restart=self.restart[stream])
            self.restart[stream] = False
            desc["store"] = Store()
            desc["spectrum"] = np.zeros(POINTS, dtype=np.complex128)
            self.open = desc
        self.packet = {"tag": TAG_RE, "fields": fields, "length": length, "beats": []}
        self.state = "payload"

    def _payload(self, data, last):
        packet = self.packet
        if packet["tag"] == TAG_WRITE:
            self.state = "header"
            if not last:
                self._error(last)
                return
            self._write(packet["addr"], mask(data, 32))
            return
        packet["beats"].append(data)
        done = len(packet["beats"]) == packet["length"]
        if last != done:
            self._error(last)
            self._abort()
            return
        if done:
            self.state = "header"
            self._re_block(packet)

    # OCCASIONS
    def _re_block(self, packet):
        desc = self.open
        fields = packet["fields"]
        count = re_count(desc)
        words = np.array(packet["beats"], dtype=np.uint64)
        res = np.empty(2 * len(words), dtype=np.int64)
        res[0::2] = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
        res[1::2] = (words >> np.uint64(32)).astype(np.int64)
        res = res[:count]
        res_i = ((res & 0xFFFF) ^ 0x8000) - 0x8000
        res_q = (((res >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
        s_i, s_q, d_i, d_q = descramble(res_i, res_q, desc["seq_id"], fields["slot"], fields["symbol"],
                                        desc["ingress_shift"])
        bins = block_bins(desc, fields["symbol"])
        desc["store"].add(bitrev13(bins), s_i, s_q)
        desc["spectrum"][bins] += d_i + 1j * d_q
        if fields["last"]:
            self._measure()

    def _abort(self):
        desc = self.open
        self.open = None
        self.aborts += 1
        self._queue({"stream": desc["stream"], "sfn": desc["sfn"], "slot": desc["slot"], "aborted": 1}, desc)

    def _measure(self):
        desc = self.open
        self.open = None
        store = desc["store"]
        samples_i, samples_q, shifts = transform(store.re, store.im, store.largest)
        self.transformed = True
        desc["exponent"] = desc["ingress_shift"] + sum(shifts)
        desc["samples"] = samples_i + 1j * samples_q
        ctrl = control_fields(self.control)
        stream = desc["stream"]
        time = desc["sfn"] * ctrl["slots_per_frame"] + desc["slot"]

        anew = profile_unit.starts_anew(self.profiles[stream], desc)
        if anew:
            latch_ramp(self.ramps[stream], self.trackers[stream], time, ctrl["slots_per_frame"])
        removed = removed_phase(self.ramps[stream], time)
        samples = list(zip(samples_i.tolist(), samples_q.tolist()))
        taps = profile_unit.window_taps(samples, desc["window_word"])
        path = profile_unit.occasion(self.profiles, desc, taps, removed, ctrl["peak_shift"],
                                     ctrl["threshold_shift"])

        result = dict(path)
        result.update(aborted=0, measured=0, slip=0, phase_frac=0, cycles=0, residual=0)
        if not path["no_path"]:
            frac, cycles, residual, slip = update_tracker(self.trackers[stream], path, time, ctrl)
            result.update(measured=1, phase_frac=frac, cycles=cycles, residual=residual, slip=slip)
        desc["result"] = result
        desc["tracker"] = vars(self.trackers[stream]).copy()
        self._queue(result, desc)

    def _queue(self, result, desc):
        self.reports += 1
        self.slips += result.get("slip", 0)
        self.report_pending = True
        beats = report_beats(result)
        for index, beat in enumerate(beats):
            self.expected.append((EXACT, beat, int(index == len(beats) - 1)))
        desc.pop("store", None)
        self.occasions.append(desc)
