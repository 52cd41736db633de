import collections

TRPS = 16
QUEUE_DEPTH = 32

# REGISTERS
BLOCK_ID = 0x50525331
CONTROL_RESET = 0x00003330
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_TRANSFORM_CYCLES = 0x03
ADDR_REPORTS = 0x04
ADDR_ABORTS = 0x05
ADDR_HEADER_ERRORS = 0x06
ADDR_SLIPS = 0x07
TRP_BASE = 0x40
TRACKER_BASE = 0x80
LAYOUT = 0
PROCESS = 1
RATE_SEED = 2
START = 3

# REGISTER FIELDS, AS (LOW BIT, WIDTH)
CONTROL_FIELDS = {"mu": (0, 2), "threshold_shift": (4, 4), "peak_shift": (8, 3), "beta_shift": (11, 5)}
LAYOUT_FIELDS = {"seq_id": (0, 12), "comb": (12, 2), "k_offset": (14, 4), "l_start": (18, 4), "n_prb": (22, 9)}
PROCESS_FIELDS = {"ingress_shift": (0, 4), "window_word": (4, 11), "occasions": (15, 4)}
START_FIELDS = {"start_prb": (0, 12)}
REGISTER_MASKS = {LAYOUT: 0x7FFFFFFF, PROCESS: 0x0007FFFF, RATE_SEED: 0xFFFFFFFF, START: 0x00000FFF}
CONTROL_MASK = 0x0000FFF3

# PACKETS
TAG_REPORT = 1
TAG_RESPONSE = 2


def mask(value, bits):
    return value & ((1 << bits) - 1)


def fields(value, layout):
    return {name: mask(value >> low, width) for name, (low, width) in layout.items()}


class Registers:
    def __init__(self):
        self.control = CONTROL_RESET
        self.trp = [[0, 0, 0, 0] for _ in range(TRPS)]
        self.reports = 0
        self.slips = 0

    def write(self, addr, data):
        """Applies a WRITE and returns the TRP whose streams restart, or None."""
        if addr == ADDR_CONTROL:
            self.control = data & CONTROL_MASK
            return None
        if TRP_BASE <= addr < TRACKER_BASE:
            trp = (addr - TRP_BASE) >> 2
            self.trp[trp][addr & 3] = data & REGISTER_MASKS[addr & 3]
            return trp
        return None

    def read(self, addr, levels, tracker):
        """levels holds header_errors, aborts and transform_cycles; tracker(stream, register)."""
        if addr >= TRACKER_BASE:
            return tracker((addr - TRACKER_BASE) >> 2, addr & 3)
        if addr >= TRP_BASE:
            return self.trp[(addr - TRP_BASE) >> 2][addr & 3]
        values = {
            ADDR_ID: BLOCK_ID,
            ADDR_CONTROL: self.control,
            ADDR_TRANSFORM_CYCLES: mask(levels["transform_cycles"], 16),
            ADDR_REPORTS: mask(self.reports, 16),
            ADDR_ABORTS: mask(levels["aborts"], 16),
            ADDR_HEADER_ERRORS: mask(levels["header_errors"], 16),
            ADDR_SLIPS: mask(self.slips, 16),
        }
        return values.get(addr, 0)

    def ctrl(self):
        return fields(self.control, CONTROL_FIELDS)

    def trp_cfg(self, trp):
        layout, process, rate_seed, start = self.trp[trp]
        cfg = fields(layout, LAYOUT_FIELDS)
        cfg.update(fields(process, PROCESS_FIELDS))
        cfg.update(fields(start, START_FIELDS))
        cfg["rate_seed"] = rate_seed
        return cfg


def report_beats(result):
    beat0 = (TAG_REPORT << 60) | (result["stream"] << 55) | (result["sfn"] << 45) | (result["slot"] << 37)
    beat0 |= (result["exponent"] << 31) | (result["occasion_count"] << 27)
    beat0 |= (result["no_path"] << 2) | (result["slip"] << 1) | result["measured"]
    beat1 = (result["peak"] << 32) | result["delay"]
    beat2 = (mask(result["residual"], 16) << 48) | (result["cycles"] << 16) | result["phase_frac"]
    return [(beat0, 0), (beat1, 0), (beat2, 1)]


def aborted_beats(stream, sfn, slot):
    beat0 = (TAG_REPORT << 60) | (stream << 55) | (sfn << 45) | (slot << 37) | (1 << 3)
    return [(beat0, 0), (0, 0), (0, 1)]


def response_beats(addr, value):
    return [((TAG_RESPONSE << 60) | addr, 0), (mask(value, 32), 1)]


class ReportUnit:
    """Commands enter in arrival order. WRITEs apply at once, READs and measurement
    tokens queue. form() turns the head of the queue into packets for as long as it
    can: a measurement token that is not aborted waits for its result."""

    def __init__(self):
        self.registers = Registers()
        self.queue = collections.deque()
        self.results = collections.deque()

    def write(self, addr, data):
        return self.registers.write(addr, data)

    def read(self, addr):
        self.queue.append(("read", addr))

    def measure(self, stream, sfn, slot, aborted):
        self.queue.append(("measure", (stream, sfn, slot, aborted)))

    def result(self, result):
        self.results.append(result)

    def form(self, levels, tracker, taken=None):
        packets = []
        while self.queue:
            kind, token = self.queue[0]
            if kind == "read":
                packets.append(response_beats(token, self.registers.read(token, levels, tracker)))
            else:
                stream, sfn, slot, aborted = token
                if aborted:
                    packets.append(aborted_beats(stream, sfn, slot))
                else:
                    if not self.results:
                        break
                    result = self.results.popleft()
                    packets.append(report_beats(result))
                    self.registers.slips += result["slip"]
                    if taken:
                        taken(result)
                self.registers.reports += 1
            self.queue.popleft()
        return packets
