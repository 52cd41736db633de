#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "pin_activity")


def run(out, least):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "pin_activity.py"), "--saif", os.path.join(CASE, "net.saif"),
         "--netlist", os.path.join(CASE, "netlist.v"), "--scope", "prs_engine_tb/dut", "--out", out,
         "--least", str(least)],
        capture_output=True, text=True)


class PinActivity(unittest.TestCase):
    def test_pins_take_their_nets(self):
        with tempfile.TemporaryDirectory() as folder:
            out = os.path.join(folder, "pins.saif")
            result = run(out, 50)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("6 of 7 cell pins annotated", result.stdout)
            with open(out) as handle:
                text = handle.read()
            self.assertIn("(INSTANCE u_a\\.flop\\[0\\] (NET (CLK (T0 9000) (T1 1000) (TX 0) (TC 6))", text)
            self.assertIn("(INSTANCE u_store\\.u_macro (NET (clk", text)

    def test_unmatched_pins_fail(self):
        # The clock gate's SE is tied to a constant, which has no activity.
        with tempfile.TemporaryDirectory() as folder:
            result = run(os.path.join(folder, "pins.saif"), 95)
            self.assertEqual(result.returncode, 1)
            self.assertIn("only 6 of 7 cell pins", result.stdout)


if __name__ == "__main__":
    unittest.main()
