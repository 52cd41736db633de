import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "model", "bank_schedule.py")


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, timeout=300)


class BankSchedule(unittest.TestCase):
    def test_xor_mapping_holds_for_every_lane_count(self):
        result = run("--lanes", "2", "3", "4", "5")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("LANES = 4, mapping xor: no conflict, 13429 cycles", result.stdout)

    def test_plain_mapping_is_caught(self):
        result = run("--lanes", "4", "--mapping", "plain")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("bank shared", result.stdout)

    def test_unsupported_lane_count_fails(self):
        result = run("--lanes", "6")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
