#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRIAL_PATCH = os.path.join(ROOT, "eco", "trial", "rtl.patch")
EARLY_PATCH = os.path.join(ROOT, "tests", "cases", "header_errors_bad", "rtl.patch")


def simulate(folder, patch=None):
    """Runs the header error test on a copy of rtl/, with the patch applied if one is given."""
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    if patch:
        with open(patch) as handle:
            subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "-d", folder], stdin=handle, check=True,
                           capture_output=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(folder, name) if name.startswith("rtl/") else name for name in json.load(handle)["files"]]
    environment = dict(os.environ, RTL_FILES=" ".join(files), THREADS=os.environ.get("THREADS", "2"))
    result = subprocess.run([os.path.join("tools", "eco_trial_sim.sh"), "rtl", os.path.join(folder, "work")],
                            cwd=ROOT, env=environment, capture_output=True, text=True)
    return result.returncode, result.stdout


class HeaderErrors(unittest.TestCase):
    def test_trial_change_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output = simulate(folder, TRIAL_PATCH)
            self.assertEqual(status, 0, output)
            self.assertIn("header errors: 65535 errors reads 0000ffff", output)
            self.assertIn("header errors: 65537 errors reads 0001ffff", output)
            self.assertIn("header errors: pass, 65537 errors", output)

    def test_wrapping_count_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output = simulate(folder)
            self.assertEqual(status, 1, output)
            self.assertIn("65536 errors: HEADER_ERRORS reads 00000000, expected 0001ffff", output)
            self.assertIn("header errors: fail, 2 failures", output)

    def test_early_overflow_bit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output = simulate(folder, EARLY_PATCH)
            self.assertEqual(status, 1, output)
            self.assertIn("65535 errors: HEADER_ERRORS reads 0001ffff, expected 0000ffff", output)


if __name__ == "__main__":
    unittest.main()
