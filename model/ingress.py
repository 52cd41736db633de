POINTS = 8192
STORE_WORDS = 2048
BANKS = 8
TRPS = 16
STREAMS = 32
GOLD_OFFSET = 1600
SYMBOLS_PER_RESOURCE = 12
COUNTER_MASK = 0xFFFF

COMB_SIZES = (2, 4, 6, 12)
KPRIME = {
    2: (0, 1),
    4: (0, 2, 1, 3),
    6: (0, 3, 1, 4, 2, 5),
    12: (0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11),
}

TAG_NULL = 0
TAG_WRITE = 1
TAG_READ = 2
TAG_RE = 3

TRP_BASE = 0x40
REG_LAYOUT = 0
REG_PROCESS = 1
REG_RATE_SEED = 2
REG_START = 3


# ARITHMETIC

def sat16(value):
    return max(-32768, min(32767, value))


def bitrev13(value):
    return int(format(value & 0x1FFF, "013b")[::-1], 2)


def word_bank(word):
    return (word & 7) ^ ((word >> 3) & 7) ^ ((word >> 6) & 7) ^ ((word >> 9) & 3)


def word_row(word):
    return word >> 3


def bin_location(k):
    point = bitrev13(k)
    return point >> 2, point & 3


def comb_size(comb_code):
    return COMB_SIZES[comb_code]


def re_count(n_prb, comb_code):
    return n_prb * 12 // comb_size(comb_code)


def block_beats(n_prb, comb_code):
    return (re_count(n_prb, comb_code) + 1) // 2


def comb_offset(comb_code, k_offset, index):
    size = comb_size(comb_code)
    return (k_offset + KPRIME[size][index % size]) % size


def descramble(value_i, value_q, c0, c1):
    a = 1 - 2 * c0
    b = 1 - 2 * c1
    return a * value_i + b * value_q, a * value_q - b * value_i


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# GOLD SEQUENCE

def c_init(seq_id, slot, symbol):
    low = seq_id % 1024
    value = (seq_id >> 10) << 22
    value += ((14 * slot + symbol + 1) * (2 * low + 1)) << 10
    value += low
    return value % (1 << 31)


def gold_bits(init, count, first=0):
    """c(first) to c(first + count - 1)."""
    start = GOLD_OFFSET + first
    length = start + count + 31
    x1 = [0] * length
    x2 = [0] * length
    x1[0] = 1
    for n in range(31):
        x2[n] = (init >> n) & 1
    for n in range(length - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + start] ^ x2[n + start] for n in range(count)]


# RE m of a block uses c(2 * (m0 + m)), with m0 counted from point A
def first_re(config):
    return 12 * config["start_prb"] // comb_size(config["comb"])


def block_bits(config, slot, symbol):
    count = re_count(config["n_prb"], config["comb"])
    init = c_init(config["seq_id"], slot, symbol)
    return gold_bits(init, 2 * count, 2 * first_re(config))


# Row i holds the bits of x2(0..30) whose sum is x2(1600 + i).
def x2_advance_masks():
    window = [1 << n for n in range(31)]
    for _ in range(GOLD_OFFSET):
        window = window[1:] + [window[3] ^ window[2] ^ window[1] ^ window[0]]
    return window


def x1_after_advance():
    window = [1] + [0] * 30
    for _ in range(GOLD_OFFSET):
        window = window[1:] + [window[3] ^ window[0]]
    return sum(bit << n for n, bit in enumerate(window))


# CONFIGURATION

class TrpRegisters:
    def __init__(self):
        self.values = [[0, 0, 0, 0] for _ in range(TRPS)]

    def write(self, address, data):
        if TRP_BASE <= address < TRP_BASE + 4 * TRPS:
            self.values[(address - TRP_BASE) >> 2][address & 3] = data & 0xFFFFFFFF

    def config(self, trp):
        layout, process, rate_seed, start = self.values[trp]
        return {
            "seq_id": layout & 0xFFF,
            "comb": (layout >> 12) & 3,
            "k_offset": (layout >> 14) & 0xF,
            "l_start": (layout >> 18) & 0xF,
            "n_prb": (layout >> 22) & 0x1FF,
            "ingress_shift": process & 0xF,
            "window_word": (process >> 4) & 0x7FF,
            "occasions": (process >> 15) & 0xF,
            "rate_seed": rate_seed,
            "start_prb": start & 0xFFF,
        }


def restart_streams(address):
    if TRP_BASE <= address < TRP_BASE + 4 * TRPS:
        trp = (address - TRP_BASE) >> 2
        return (2 * trp, 2 * trp + 1)
    return ()


# WORKING STORE

class Store:
    def __init__(self):
        self.points = [(0, 0)] * POINTS
        self.big13 = False
        self.big14 = False

    def clear(self):
        self.points = [(0, 0)] * POINTS
        self.big13 = False
        self.big14 = False

    def add(self, k, value_i, value_q):
        point = bitrev13(k)
        old_i, old_q = self.points[point]
        new_i = sat16(old_i + value_i)
        new_q = sat16(old_q + value_q)
        self.points[point] = (new_i, new_q)
        for value in (new_i, new_q):
            self.big13 |= abs(value) >= 1 << 13
            self.big14 |= abs(value) >= 1 << 14

    def word(self, word):
        value = 0
        for slot in range(4):
            point_i, point_q = self.points[4 * word + slot]
            value |= ((point_i & 0xFFFF) | (point_q & 0xFFFF) << 16) << (32 * slot)
        return value

    def words(self):
        return [self.word(word) for word in range(STORE_WORDS)]


# REs of one RE block as (bin, sI, sQ) in arrival order
def block_values(payload, config, slot, symbol):
    count = re_count(config["n_prb"], config["comb"])
    size = comb_size(config["comb"])
    offset = comb_offset(config["comb"], config["k_offset"], symbol - config["l_start"])
    bits = block_bits(config, slot, symbol)
    values = []
    for m in range(count):
        word = payload[m // 2] >> (32 * (m % 2))
        value_i = signed16(word)
        value_q = signed16(word >> 16)
        d_i, d_q = descramble(value_i, value_q, bits[2 * m], bits[2 * m + 1])
        shift = config["ingress_shift"]
        values.append((m * size + offset, d_i >> shift, d_q >> shift))
    return values


# PARSER

def decode_header(data):
    return {
        "tag": (data >> 60) & 0xF,
        "length": (data >> 48) & 0xFFF,
        "address": data & 0xFF,
        "trp": (data >> 44) & 0xF,
        "antenna": (data >> 43) & 1,
        "symbol": (data >> 39) & 0xF,
        "first": (data >> 38) & 1,
        "last": (data >> 37) & 1,
        "sfn": (data >> 27) & 0x3FF,
        "slot": (data >> 19) & 0xFF,
    }


# Commands go to the configuration unit as ("write", address, data),
# ("read", address) and ("measure", stream, sfn, slot, aborted). Each released
# occasion leaves (descriptor, store words) in releases.
class Ingress:
    def __init__(self, registers=None):
        self.registers = registers if registers is not None else TrpRegisters()
        self.store = Store()
        self.commands = []
        self.releases = []
        self.header_errors = 0
        self.aborts = 0
        self.restart = [False] * STREAMS
        self.occasion = None
        self.reset_parser()

    def reset_parser(self):
        self.state = "discard"
        self.header = None
        self.payload = []

    def front_end_reset(self):
        if self.occasion is not None:
            self.abort()
        self.reset_parser()

    def error(self, last):
        self.header_errors = (self.header_errors + 1) & COUNTER_MASK
        self.state = "header" if last else "discard"

    def abort(self):
        occasion = self.occasion
        self.commands.append(("measure", occasion["stream"], occasion["sfn"], occasion["slot"], 1))
        self.aborts = (self.aborts + 1) & COUNTER_MASK
        if occasion["restart"]:
            self.restart[occasion["stream"]] = True
        self.occasion = None

    def beat(self, data, last):
        if self.state == "discard":
            if last:
                self.state = "header"
        elif self.state == "header":
            self.parse_header(data, last)
        elif self.state == "write_data":
            self.parse_write(data, last)
        else:
            self.parse_payload(data, last)

    def parse_header(self, data, last):
        header = decode_header(data)
        tag = header["tag"]
        length = header["length"]
        if tag == TAG_NULL or tag == TAG_READ:
            if length != 0 or not last:
                self.error(last)
            elif tag == TAG_READ:
                self.commands.append(("read", header["address"]))
        elif tag == TAG_WRITE:
            if length != 1 or last:
                self.error(last)
            else:
                self.header = header
                self.state = "write_data"
        elif tag == TAG_RE:
            self.parse_block_header(header, last)
        else:
            self.error(last)

    def parse_write(self, data, last):
        if not last:
            self.error(last)
            return
        address = self.header["address"]
        value = data & 0xFFFFFFFF
        self.commands.append(("write", address, value))
        self.registers.write(address, value)
        for stream in restart_streams(address):
            self.restart[stream] = True
        self.state = "header"

    def parse_block_header(self, header, last):
        stream = 2 * header["trp"] + header["antenna"]
        if header["first"]:
            config = self.registers.config(header["trp"])
        elif self.occasion is not None and self.occasion["stream"] == stream:
            config = self.occasion
        else:
            self.error(last)
            return
        index = header["symbol"] - config["l_start"]
        beats = block_beats(config["n_prb"], config["comb"])
        if not 0 <= index < SYMBOLS_PER_RESOURCE or header["length"] != beats or last != (beats == 0):
            self.error(last)
            return
        if header["first"]:
            if self.occasion is not None:
                self.abort()
            self.occasion = dict(config, stream=stream, sfn=header["sfn"], slot=header["slot"],
                                 restart=int(self.restart[stream]))
            self.restart[stream] = False
            self.store.clear()
        self.header = header
        self.payload = []
        if beats == 0:
            self.end_block()
        else:
            self.state = "payload"

    def parse_payload(self, data, last):
        beats = block_beats(self.occasion["n_prb"], self.occasion["comb"])
        final = len(self.payload) == beats - 1
        if last != final:
            self.abort()
            self.error(last)
            return
        self.payload.append(data)
        if final:
            for k, value_i, value_q in block_values(self.payload, self.occasion, self.header["slot"],
                                                    self.header["symbol"]):
                self.store.add(k, value_i, value_q)
            self.end_block()

    def end_block(self):
        self.state = "header"
        if not self.header["last"]:
            return
        occasion = self.occasion
        self.commands.append(("measure", occasion["stream"], occasion["sfn"], occasion["slot"], 0))
        descriptor = dict(occasion, exponent=occasion["ingress_shift"], aborted=0,
                          big13=int(self.store.big13), big14=int(self.store.big14))
        self.releases.append((descriptor, self.store.words()))
        self.occasion = None


# PACKETS

def header_beat(tag, length, fields=0):
    return (tag << 60) | (length << 48) | fields


def block_header(trp, antenna, symbol, first, last, sfn, slot, length):
    fields = (trp << 44) | (antenna << 43) | (symbol << 39) | (first << 38) | (last << 37)
    fields |= (sfn << 27) | (slot << 19)
    return header_beat(TAG_RE, length, fields)


def pack_res(values):
    beats = []
    for index in range(0, len(values), 2):
        beat = 0
        for half, (value_i, value_q) in enumerate(values[index:index + 2]):
            beat |= ((value_i & 0xFFFF) | (value_q & 0xFFFF) << 16) << (32 * half)
        beats.append(beat)
    return beats


def layout_word(seq_id, comb, k_offset, l_start, n_prb):
    return seq_id | comb << 12 | k_offset << 14 | l_start << 18 | n_prb << 22


def process_word(ingress_shift, window_word, occasions):
    return ingress_shift | window_word << 4 | occasions << 15
