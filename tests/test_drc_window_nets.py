import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "drc_window_nets.py")
CASES = os.path.join(ROOT, "tests", "cases", "drc_windows")


def run(def_file="change.def", changed="changed.txt", boxes="windows.txt", windows=None):
    command = [sys.executable, SCRIPT, "--def", os.path.join(CASES, def_file),
               "--changed", os.path.join(CASES, changed)]
    command += ["--windows", windows] if windows else ["--boxes", os.path.join(CASES, boxes)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


class DrcWindowNets(unittest.TestCase):
    def test_nets_in_windows(self):
        result = run()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.splitlines(), [
            "windows judged: 2",
            "net inside: w0",
            "net crossing: w1",
            "net outside: in no judged window",
            "2 of 3 changed nets lie in part in a judged window",
        ])

    def test_missing_net_fails(self):
        result = run(changed="changed_missing.txt")
        self.assertEqual(result.returncode, 1)
        self.assertIn("1 changed nets are not in", result.stderr)

    def test_no_window_fails(self):
        result = run(boxes="windows_empty.txt")
        self.assertEqual(result.returncode, 1)
        self.assertIn("lists no window", result.stderr)

    def test_unread_point_fails(self):
        result = run(def_file="change_bad_point.def")
        self.assertEqual(result.returncode, 1)
        self.assertIn("a point that cannot be read", result.stderr)

    def test_folder_without_windows_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(windows=folder)
        self.assertEqual(result.returncode, 1)
        self.assertIn("holds no window*.gds", result.stderr)


if __name__ == "__main__":
    unittest.main()
