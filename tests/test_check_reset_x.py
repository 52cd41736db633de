#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAND_IN = os.path.join("tests", "cases", "reset_x_bad", "prs_engine.sv")


def judge(work, figures):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_reset_x.py"), "--log", os.path.join(work, "sim.log"),
         "--result", os.path.join(work, "result.txt"), "--key", "reset_unknown_outputs", "--figures", figures],
        capture_output=True, text=True)


class CheckResetX(unittest.TestCase):
    def test_unreset_output_fails(self):
        # A stand-in of the top whose rpt_valid and rpt_last have no reset
        # runs in the four-state testbench.
        with tempfile.TemporaryDirectory() as folder:
            environment = dict(os.environ, THREADS="1", RTL_FILES=STAND_IN)
            simulation = subprocess.run(["tools/reset_sim.sh", "rtl", folder], cwd=ROOT, env=environment,
                                        capture_output=True, text=True)
            self.assertEqual(simulation.returncode, 0, simulation.stdout + simulation.stderr)
            figures = os.path.join(folder, "figures.json")
            result = judge(folder, figures)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FAIL  rpt_valid: rpt_valid unknown in", result.stdout)
            self.assertIn("FAIL  rpt_last", result.stdout)
            self.assertIn("PASS  ing_ready", result.stdout)
            self.assertIn("FAIL  testbench: verdict fail", result.stdout)
            with open(figures) as handle:
                self.assertEqual(json.load(handle)["reset_unknown_outputs"], 2)

    def test_run_without_end_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(folder, "result.txt"), "w") as handle:
                handle.write("exit 127\n")
            with open(os.path.join(folder, "sim.log"), "w") as handle:
                handle.write("")
            result = judge(folder, os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run: the simulator did not end the run (exit 127)", result.stdout)


if __name__ == "__main__":
    unittest.main()
