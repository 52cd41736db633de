import math

TAPS = 128
WINDOW_WORDS = 32
STORE_WORDS = 2048
STREAMS = 32
COUNT_LIMIT = 15


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def octant_table():
    cosine = []
    sine = []
    for index in range(1025):
        angle = 2 * math.pi * index / 8192
        cosine.append(int(math.floor(32768 * math.cos(angle) + 0.5)))
        sine.append(int(math.floor(32768 * math.sin(angle) + 0.5)))
    return cosine, sine


OCTANT_COSINE, OCTANT_SINE = octant_table()


def twiddle(e):
    e &= 8191
    if e >= 4096:
        c, s = twiddle(e - 4096)
        return -c, -s
    if e <= 1024:
        return OCTANT_COSINE[e], OCTANT_SINE[e]
    if e <= 2048:
        return OCTANT_SINE[2048 - e], OCTANT_COSINE[2048 - e]
    if e <= 3072:
        return -OCTANT_SINE[e - 2048], OCTANT_COSINE[e - 2048]
    return -OCTANT_COSINE[4096 - e], OCTANT_SINE[4096 - e]


def window_taps(samples, window_word):
    """samples: 8,192 complex points (I, Q) of the working store in time order."""
    base = 4 * window_word
    return [samples[(base + tap) % 8192] for tap in range(TAPS)]


def derotate(taps, removed):
    c, s = twiddle((removed & 0xFFFF) >> 3)
    result = []
    for value_i, value_q in taps:
        derotated_i = sat16(rnd(c * value_i + s * value_q, 15))
        derotated_q = sat16(rnd(c * value_q - s * value_i, 15))
        result.append((derotated_i, derotated_q))
    return result


def largest_component(taps):
    return max(max(abs(i), abs(q)) for i, q in taps)


def shift_right(value, amount):
    return value >> min(amount, 16)


class StreamProfile:
    def __init__(self):
        self.empty = True
        self.exponent = 0
        self.maximum = 0
        self.count = 0
        self.taps = [(0, 0)] * TAPS


def new_state():
    return [StreamProfile() for _ in range(STREAMS)]


def starts_anew(profile, desc):
    if profile.empty or desc["restart"]:
        return True
    return desc["occasions"] != 0 and profile.count >= desc["occasions"]


def accumulate(profile, derotated, exponent, anew):
    new_maximum = largest_component(derotated)
    if anew:
        profile.taps = list(derotated)
        profile.exponent = exponent
        profile.maximum = new_maximum
        profile.empty = False
        profile.count = 1
        return

    common = max(profile.exponent, exponent)
    stored_shift = common - profile.exponent
    new_shift = common - exponent
    headroom = shift_right(profile.maximum, stored_shift) + shift_right(new_maximum, new_shift)
    if headroom >= 1 << 15:
        stored_shift += 1
        new_shift += 1
        common = min(common + 1, 63)

    taps = []
    for (stored_i, stored_q), (new_i, new_q) in zip(profile.taps, derotated):
        sum_i = sat16(shift_right(stored_i, stored_shift) + shift_right(new_i, new_shift))
        sum_q = sat16(shift_right(stored_q, stored_shift) + shift_right(new_q, new_shift))
        taps.append((sum_i, sum_q))
    profile.taps = taps
    profile.exponent = common
    profile.maximum = largest_component(taps)
    profile.count = min(profile.count + 1, COUNT_LIMIT)


def power(tap):
    return tap[0] * tap[0] + tap[1] * tap[1]


def divide_fraction(numerator, denominator):
    quotient = (abs(numerator) * 128) // denominator
    return -quotient if numerator < 0 else quotient


def first_path(taps, peak_shift, threshold_shift):
    powers = [power(tap) for tap in taps]
    peak_power = max(powers)
    power_sum = sum(powers)
    result = {"no_path": True, "peak_power": peak_power, "tap": 0, "fraction": 0}
    if peak_power == 0 or peak_power * TAPS < power_sum << peak_shift:
        return result

    threshold = peak_power >> threshold_shift
    tap = next(t for t in range(TAPS) if powers[t] >= threshold)
    while tap < TAPS - 1 and powers[tap + 1] > powers[tap]:
        tap += 1

    before = powers[tap - 1] if tap > 0 else 0
    after = powers[tap + 1] if tap < TAPS - 1 else 0
    denominator = 2 * powers[tap] - before - after
    if denominator == 0:
        return result

    result["no_path"] = False
    result["tap"] = tap
    result["fraction"] = divide_fraction(after - before, denominator)
    return result


def occasion(state, desc, taps, removed, peak_shift, threshold_shift):
    """One read-out of a stream. desc holds the stream_desc_t fields by name,
    taps the 128 window samples (I, Q) and removed the ramp phase from the phase
    unit. Returns the path_t fields by name, with ramp_new."""
    profile = state[desc["stream"]]
    anew = starts_anew(profile, desc)
    derotated = derotate(taps, removed)
    accumulate(profile, derotated, desc["exponent"], anew)
    search = first_path(profile.taps, peak_shift, threshold_shift)

    path = {
        "stream": desc["stream"],
        "sfn": desc["sfn"],
        "slot": desc["slot"],
        "exponent": desc["exponent"],
        "restart": desc["restart"],
        "rate_seed": desc["rate_seed"],
        "no_path": int(search["no_path"]),
        "delay": 0,
        "peak": min(search["peak_power"] >> 15, 0xFFFF),
        "tap_i": 0,
        "tap_q": 0,
        "removed": removed & 0xFFFF,
        "occasion_count": profile.count,
        "ramp_new": int(anew),
    }
    if not search["no_path"]:
        tap = search["tap"]
        position = (4 * desc["window_word"] + tap) % 8192
        path["delay"] = (position * 256 + search["fraction"]) % (1 << 21)
        path["tap_i"], path["tap_q"] = profile.taps[tap]
    return path
