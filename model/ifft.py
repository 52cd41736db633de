import math

import numpy as np

POINTS = 8192
PASSES = 13
WORDS = 2048
TWIDDLE_ENTRIES = 1025


def _round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def octant_table():
    table = []
    for index in range(TWIDDLE_ENTRIES):
        angle = 2.0 * math.pi * index / POINTS
        table.append((_round_away(32768 * math.cos(angle)), _round_away(32768 * math.sin(angle))))
    return table


_TABLE = octant_table()


def twiddle(angle):
    remainder = angle % 2048
    if remainder <= 1024:
        cosine, sine = _TABLE[remainder]
    else:
        sine, cosine = _TABLE[2048 - remainder]
    if angle & 2048:
        cosine, sine = -sine, cosine
    if angle & 4096:
        cosine, sine = -cosine, -sine
    return cosine, sine


def _round_shift(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def _flags(real, imag):
    largest = max(int(np.max(np.abs(real))), int(np.max(np.abs(imag))))
    return largest >= 1 << 13, largest >= 1 << 14


def pass_shift(big13, big14):
    if big14:
        return 2
    if big13:
        return 1
    return 0


def butterfly_pass(real, imag, pass_index, shift):
    span = 1 << pass_index
    upper = np.array([p for p in range(POINTS) if not p & span], dtype=np.int64)
    lower = upper + span
    angles = (upper % span) << (12 - pass_index)
    cosine = np.array([twiddle(int(angle))[0] for angle in angles], dtype=np.int64)
    sine = np.array([twiddle(int(angle))[1] for angle in angles], dtype=np.int64)
    turned_real = _round_shift(cosine * real[lower] - sine * imag[lower], 15)
    turned_imag = _round_shift(cosine * imag[lower] + sine * real[lower], 15)
    new_real = real.copy()
    new_imag = imag.copy()
    new_real[upper] = _round_shift(real[upper] + turned_real, shift)
    new_imag[upper] = _round_shift(imag[upper] + turned_imag, shift)
    new_real[lower] = _round_shift(real[upper] - turned_real, shift)
    new_imag[lower] = _round_shift(imag[upper] - turned_imag, shift)
    if min(int(np.min(new_real)), int(np.min(new_imag))) < -32768 or max(int(np.max(new_real)), int(np.max(new_imag))) > 32767:
        raise OverflowError(f"pass {pass_index} leaves the 16-bit range")
    return new_real, new_imag


def transform(points, big13, big14, shift_rule=pass_shift):
    real = np.array([point[0] for point in points], dtype=np.int64)
    imag = np.array([point[1] for point in points], dtype=np.int64)
    shifts = []
    for pass_index in range(PASSES):
        shift = shift_rule(big13, big14)
        shifts.append(shift)
        real, imag = butterfly_pass(real, imag, pass_index, shift)
        big13, big14 = _flags(real, imag)
    return [(int(i), int(q)) for i, q in zip(real, imag)], shifts


def bitrev13(value):
    return int(f"{value:013b}"[::-1], 2)


def store_from_spectrum(spectrum):
    return [spectrum[bitrev13(point)] for point in range(POINTS)]


def input_flags(points):
    largest = max(max(abs(i), abs(q)) for i, q in points)
    return largest >= 1 << 13, largest >= 1 << 14


def reference(points, exponent):
    spectrum = np.zeros(POINTS, dtype=complex)
    for point, (i, q) in enumerate(points):
        spectrum[bitrev13(point)] = complex(i, q)
    return np.fft.ifft(spectrum) * POINTS / 2.0 ** exponent


def error_against_reference(points, big13, big14, shift_rule=pass_shift):
    output, shifts = transform(points, big13, big14, shift_rule)
    expected = reference(points, sum(shifts))
    measured = np.array([complex(i, q) for i, q in output])
    difference = np.abs(measured - expected)
    return float(np.max(difference)), float(np.sqrt(np.mean(difference ** 2))), shifts


def pack_word(points):
    word = 0
    for slot, (i, q) in enumerate(points):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * slot)
    return word


def unpack_word(word):
    points = []
    for slot in range(4):
        field = (word >> (32 * slot)) & 0xFFFFFFFF
        i = field & 0xFFFF
        q = field >> 16
        points.append((i - 65536 if i & 0x8000 else i, q - 65536 if q & 0x8000 else q))
    return points
