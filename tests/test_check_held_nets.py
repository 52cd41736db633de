import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_held_nets.py")
CASES = os.path.join(ROOT, "tests", "cases", "held_nets")


def run(final, changed="changed_nets.txt", record=None):
    command = [sys.executable, SCRIPT, "--base", os.path.join(CASES, "base.def"),
               "--final", os.path.join(CASES, final), "--changed", os.path.join(CASES, changed)]
    if record:
        command += ["--record", record]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


class HeldNets(unittest.TestCase):
    def test_changed_nets_alone_differ(self):
        with tempfile.TemporaryDirectory() as folder:
            record = os.path.join(folder, "counts.txt")
            result = run("final.def", record=record)
            self.assertEqual(result.returncode, 0, result.stdout)
            with open(record) as handle:
                self.assertEqual(handle.read(), "held_nets 1\nheld_nets_changed 0\n")

    def test_moved_held_wire_is_caught(self):
        result = run("final_held_wire.def")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  held nets: 0 of 1 byte for byte as in the base; differing: n1", result.stdout)

    def test_moved_cell_is_caught(self):
        result = run("final_moved_cell.def")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  outside the nets", result.stdout)

    def test_lost_net_is_caught(self):
        result = run("final_lost_net.def")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("1 missing and not in the change: n1", result.stdout)

    def test_unreadable_input_fails(self):
        result = run("final.def", changed="missing.txt")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
