#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "registers_bad")


def run(base, changed, *options):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "compare_registers.py"), "--base", os.path.join(CASE, base),
         "--changed", os.path.join(CASE, changed), *options],
        capture_output=True, text=True)


class CompareRegisters(unittest.TestCase):
    def test_same_netlist_passes(self):
        result = run("base.v", "base.v", "--added", "0")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("cells: 3 before, 3 after, +0", result.stdout)

    def test_extra_and_lost_registers_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            report = os.path.join(folder, "register_diff.txt")
            result = run("base.v", "changed.v", "--added", "1", "--report", report)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("  + u_parser.overflow", result.stdout)
            self.assertIn("  + u_parser.sticky", result.stdout)
            self.assertIn("  - u_parser.count[1]", result.stdout)
            self.assertNotIn("count[0]", result.stdout)
            self.assertIn("FAIL  2 registers added, 1 expected", result.stdout)
            self.assertIn("FAIL  1 registers removed, at most 0 expected", result.stdout)
            self.assertIn("cells: 3 before, 5 after, +2", result.stdout)
            with open(report) as handle:
                self.assertEqual(handle.read(), result.stdout)

    def test_netlist_without_registers_fails(self):
        result = run("base.v", "empty.v")
        self.assertEqual(result.returncode, 1)
        self.assertIn("could not run", result.stdout)

    def test_missing_netlist_fails(self):
        result = run("base.v", "absent.v")
        self.assertEqual(result.returncode, 1)
        self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
