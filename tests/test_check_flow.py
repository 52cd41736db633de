#!/usr/bin/env python3
import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_flow.py")
CASES = os.path.join(ROOT, "tests", "cases", "flow_gate")


def run(case, pending="pending", macros=2):
    folder = os.path.join(CASES, case)
    return subprocess.run(
        [sys.executable, SCRIPT, "--reports", folder, "--stage", "4_place",
         "--logs", os.path.join(folder, "4_place.log"), "--pending", os.path.join(CASES, pending),
         "--macros", str(macros)],
        capture_output=True, text=True)


class CheckFlow(unittest.TestCase):
    def test_bad_stage_fails(self):
        result = run("bad", pending="absent_pending")
        self.assertEqual(result.returncode, 1, result.stdout)
        for line in ("FAIL  setup core_clk: WNS -41.5 ps", "FAIL  setup half_clk", "PASS  setup fe_clk", "FAIL  unconstrained endpoints: 1 endpoints, such as u_ifft.big13",
                     "FAIL  constraints match: 2 warnings", "FAIL  macro u_store.bank\\[1\\].u_sram.u_macro: status PLACED",
                     "FAIL  supply pins: 1 open", "FAIL  grid VSS"):
            self.assertIn(line, result.stdout)
        self.assertIn("PASS  macro u_store.bank\\[0\\]", result.stdout)

    def test_pending_slack_passes(self):
        result = run("good")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS  setup core_clk: WNS -20.0 ps", result.stdout)
        self.assertIn("listed as pending", result.stdout)

    def test_unlisted_slack_fails(self):
        result = run("good", pending="absent_pending")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  setup core_clk: WNS -20.0 ps", result.stdout)

    def test_routed_stage_fails_on_hold_violations_and_open_nets(self):
        folder = os.path.join(CASES, "bad_route")
        result = subprocess.run(
            [sys.executable, SCRIPT, "--reports", folder, "--stage", "6_route", "--hold", "--routed",
             "--logs", os.path.join(folder, "6_route.log"), "--pending", os.path.join(CASES, "absent_pending"),
             "--macros", "2"],
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  hold core_clk: WNS -6.5 ps", result.stdout)
        self.assertIn("FAIL  router violations: 3 violations", result.stdout)
        self.assertIn("FAIL  routed nets: 1 of 1201 signal nets without a wire", result.stdout)
        self.assertIn("PASS  setup core_clk: WNS 12.0 ps", result.stdout)

    def test_missing_report_fails(self):
        result = run("absent")
        self.assertEqual(result.returncode, 1)
        self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
