import math
import os
import random
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import ifft  # noqa: E402

# Rounding noise of 13 passes, in output LSB
MAX_ERROR = 48.0
RMS_ERROR = 4.0


def clip(value):
    return max(-32768, min(32767, int(round(value))))


def rotated_45(delay):
    """Full-scale bins at 45 degrees, turned so that the time response peaks at one sample."""
    spectrum = []
    for k in range(ifft.POINTS):
        angle = math.pi / 4 - 2 * math.pi * k * delay / ifft.POINTS
        spectrum.append((clip(46341 * math.cos(angle)), clip(46341 * math.sin(angle))))
    return ifft.store_from_spectrum(spectrum)


def full_scale_vectors():
    generator = random.Random(7)
    vectors = {
        "constant at 45 degrees": [(32767, 32767)] * ifft.POINTS,
        "negative full scale": [(-32768, -32768)] * ifft.POINTS,
        "random corners": [(generator.choice((32767, -32768)), generator.choice((32767, -32768)))
                           for _ in range(ifft.POINTS)],
        "alternating at 45 and -45 degrees": [(32767, -32768) if k % 2 else (32767, 32767)
                                              for k in range(ifft.POINTS)],
    }
    for delay in (1, 1024, 3000):
        vectors[f"45 degrees, delay {delay}"] = rotated_45(delay)
    return vectors


def one_bit_rule(big13, big14):
    return 1 if big14 else 0


class IfftModel(unittest.TestCase):
    def test_twiddle_table_corners(self):
        self.assertEqual(ifft.twiddle(0), (32768, 0))
        self.assertEqual(ifft.twiddle(1024), (23170, 23170))
        self.assertEqual(ifft.twiddle(2048), (0, 32768))
        self.assertEqual(ifft.twiddle(3072), (-23170, 23170))
        self.assertEqual(ifft.twiddle(6144), (0, -32768))

    def test_full_scale_inputs_do_not_wrap(self):
        for name, points in full_scale_vectors().items():
            with self.subTest(name):
                largest, rms, shifts = ifft.error_against_reference(points, *ifft.input_flags(points))
                self.assertLessEqual(largest, MAX_ERROR)
                self.assertLessEqual(rms, RMS_ERROR)

    def test_one_bit_scaling_is_caught(self):
        points = full_scale_vectors()["45 degrees, delay 1024"]
        with self.assertRaises(OverflowError):
            ifft.transform(points, *ifft.input_flags(points), shift_rule=one_bit_rule)

    def test_wrong_exponent_is_caught(self):
        points = full_scale_vectors()["random corners"]
        output, shifts = ifft.transform(points, *ifft.input_flags(points))
        expected = ifft.reference(points, sum(shifts) + 1)
        largest = max(abs(complex(*point) - value) for point, value in zip(output, expected))
        self.assertGreater(largest, MAX_ERROR)


if __name__ == "__main__":
    unittest.main()
