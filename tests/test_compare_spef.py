#!/usr/bin/env python3
import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "spef_compare")


def run(first, second="reference.spef"):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "compare_spef.py"), os.path.join(CASE, first),
         os.path.join(CASE, second), "--minimum", "3", "--min-cap", "0"],
        capture_output=True, text=True)


class CompareSpef(unittest.TestCase):
    def test_same_wires_under_other_names_and_units_pass(self):
        result = run("renamed.spef")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("4 compared", result.stdout)
        self.assertIn("PASS: median total capacitance ratio 1.000", result.stdout)

    def test_heavier_extraction_fails(self):
        result = run("heavy.spef")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL: median total capacitance ratio 1.240", result.stdout)

    def test_file_without_nets_fails(self):
        result = run("empty.spef")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL: 0 shared nets", result.stdout)

    def test_missing_file_fails(self):
        result = run("absent.spef")
        self.assertNotEqual(result.returncode, 0, result.stdout)


if __name__ == "__main__":
    unittest.main()
