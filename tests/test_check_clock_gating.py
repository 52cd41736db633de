#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF = os.path.join(ROOT, "build", "flow", "platform", "asap7sc7p5t_28_L_1x_220121a.lef")
CASE = os.path.join(ROOT, "tests", "cases", "gating_bad")


def run(netlist, figures):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_clock_gating.py"), "--netlist", netlist, "--lefs", LEF,
         "--figures", figures],
        capture_output=True, text=True)


class CheckClockGating(unittest.TestCase):
    def test_ungated_flops_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = os.path.join(folder, "figures.json")
            result = run(os.path.join(CASE, "synth.v"), figures)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FAIL  gated flops (synthesized): 1 of 4 flops behind a clock gate (25.0%", result.stdout)
            self.assertIn("2 of 2 flops in u_b ungated, 1 from port core_clk, 1 from port fe_clk", result.stdout)
            self.assertIn("1 of 1 flops in u_c ungated, 1 from AND2x2_ASAP7_75t_L u_c.clock_and", result.stdout)
            with open(figures) as handle:
                self.assertEqual(json.load(handle)["gated_flop_synth_pct"], 25.0)

    def test_missing_netlist_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(os.path.join(CASE, "absent.v"), os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
