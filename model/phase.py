import dataclasses

STREAMS = 32

# CORDIC
CORDIC_STAGES = 16
CORDIC_GUARD_BITS = 3
CORDIC_ANGLE_BITS = 20
CORDIC_HALF_CYCLE = 1 << (CORDIC_ANGLE_BITS - 1)
# round(2^20 * atan(2^-i) / (2 pi)) for i = 0 to 15
CORDIC_ANGLES = (
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5,
)

# TRACKER
SLIP_LIMIT = 16384
FROZEN_BETA = 31


def mask(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = mask(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic_angle(tap_i, tap_q):
    tap_i = signed(tap_i, 16)
    tap_q = signed(tap_q, 16)
    if tap_i < 0:
        x, y, z = -tap_i, -tap_q, CORDIC_HALF_CYCLE
    else:
        x, y, z = tap_i, tap_q, 0
    x <<= CORDIC_GUARD_BITS
    y <<= CORDIC_GUARD_BITS
    for stage in range(CORDIC_STAGES):
        if y >= 0:
            x, y, z = x + (y >> stage), y - (x >> stage), z + CORDIC_ANGLES[stage]
        else:
            x, y, z = x - (y >> stage), y + (x >> stage), z - CORDIC_ANGLES[stage]
        assert -(1 << 20) <= x < (1 << 20) and -(1 << 20) <= y < (1 << 20)
    shift = CORDIC_ANGLE_BITS - 16
    return mask((z + (1 << (shift - 1))) >> shift, 16)


def slots_per_frame(mu):
    return 10 << mu


def occasion_time(sfn, slot, mu):
    return sfn * slots_per_frame(mu) + slot


def elapsed(time, since, mu):
    return (time - since) % (1024 * slots_per_frame(mu))


@dataclasses.dataclass
class StreamState:
    initialized: bool = False
    phase: int = 0
    rate: int = 0
    last_time: int = 0
    ref_phase: int = 0
    ref_rate: int = 0
    ref_time: int = 0


def predicted(state, time, mu):
    span = elapsed(time, state.last_time, mu)
    return signed(state.phase + ((state.rate * span) >> 8), 48)


def ramp(state, sfn, slot, new, mu):
    time = occasion_time(sfn, slot, mu)
    if new:
        state.ref_phase = mask(predicted(state, time, mu), 16) if state.initialized else 0
        state.ref_rate = state.rate
        state.ref_time = time
    span = elapsed(time, state.ref_time, mu)
    return mask(state.ref_phase + ((state.ref_rate * span) >> 8), 16)


def rate_step(residual, beta_shift):
    if beta_shift == FROZEN_BETA:
        return 0
    return (residual << 8) >> beta_shift


def track(state, path, mu, beta_shift):
    result = {
        "stream": path["stream"],
        "sfn": path["sfn"],
        "slot": path["slot"],
        "exponent": path["exponent"],
        "occasion_count": path["occasion_count"],
        "peak": path["peak"],
        "no_path": int(bool(path["no_path"])),
        "measured": 0,
        "slip": 0,
        "delay": 0,
        "phase_frac": 0,
        "cycles": 0,
        "residual": 0,
    }
    if path["no_path"]:
        if path["restart"]:
            state.initialized = False
        return result

    time = occasion_time(path["sfn"], path["slot"], mu)
    meas = mask(cordic_angle(path["tap_i"], path["tap_q"]) + path["removed"], 16)
    if path["restart"] or not state.initialized:
        residual = 0
        state.phase = meas
        state.rate = signed(path["rate_seed"], 32)
    else:
        pred = predicted(state, time, mu)
        residual = signed(meas - pred, 16)
        state.phase = signed(pred + residual, 48)
        state.rate = signed(state.rate + rate_step(residual, beta_shift), 32)
    state.initialized = True
    state.last_time = time

    # ramp goes on from this occasion at the new rate
    state.ref_phase = mask(path["removed"], 16)
    state.ref_rate = state.rate
    state.ref_time = time

    result.update(
        measured=1,
        slip=int(abs(residual) > SLIP_LIMIT),
        delay=path["delay"],
        phase_frac=mask(state.phase, 16),
        cycles=mask(state.phase >> 16, 32),
        residual=mask(residual, 16),
    )
    return result


def readback(state, register):
    if register == 0:
        return mask(state.phase, 16) | (int(state.initialized) << 16)
    if register == 1:
        return mask(state.phase >> 16, 32)
    if register == 2:
        return mask(state.rate, 32)
    return mask(state.last_time, 17)


class PhaseUnit:
    def __init__(self):
        self.streams = [StreamState() for _ in range(STREAMS)]

    def reset(self):
        self.streams = [StreamState() for _ in range(STREAMS)]

    def ramp(self, stream, sfn, slot, new, mu):
        return ramp(self.streams[stream], sfn, slot, new, mu)

    def track(self, path, mu, beta_shift):
        return track(self.streams[path["stream"]], path, mu, beta_shift)

    def readback(self, stream, register):
        return readback(self.streams[stream], register)
