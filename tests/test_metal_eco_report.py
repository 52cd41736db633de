import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "metal_eco_report.py")
CASES = os.path.join(ROOT, "tests", "cases", "metal_eco_report")


def run(case, folder, setup_floor=30.0, hold_floor=7.5):
    out = os.path.join(folder, "eco_trial.txt")
    result = subprocess.run([sys.executable, SCRIPT, "--eco", os.path.join(CASES, case), "--base", "base.def",
                             "--setup-floor", str(setup_floor), "--hold-floor", str(hold_floor),
                             "--out", out], capture_output=True, text=True, timeout=60)
    report = open(out).read() if os.path.exists(out) else ""
    return result, report


class MetalEcoReport(unittest.TestCase):
    def test_clean_change_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result, report = run("good", folder)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertIn("  by type:   inv 1, nand2 1, sdfh 1", report)
            self.assertIn("  longest new net      n_sticky, 41.2 um", report)
            self.assertIn("  func   SS     setup      80.0     79.5    -0.5  u_b.q_reg/D", report)
            self.assertIn("  func   SS     hold          -     12.0       -  u_config.sticky_q/D", report)
            self.assertNotIn("u_a.q_reg/D", report)
            self.assertTrue(report.endswith("VERDICT\n  pass\n"))

    def test_hold_under_the_floor_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result, report = run("hold_miss", folder)
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("  func   FF     hold        6.9 ps, floor 7.5 ps: FAIL", report)
            self.assertIn("hold in func mode at FF is 6.9 ps, under 7.5 ps", report)

    def test_grade_floor_is_the_argument(self):
        with tempfile.TemporaryDirectory() as folder:
            result, report = run("good", folder, setup_floor=0.0)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertIn("  func   SS     setup      36.9 ps, floor 0.0 ps: pass", report)
            result, report = run("good", folder, setup_floor=40.0)
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("  func   SS     setup      36.9 ps, floor 40.0 ps: FAIL", report)

    def test_missing_timing_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result, report = run("no_timing", folder)
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("trial_shift_TT.txt is missing", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
