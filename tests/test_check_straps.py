#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TECH = os.path.join(ROOT, "build", "flow", "platform", "tech7.lef")
CASE = os.path.join(ROOT, "tests", "cases", "straps_bad")


def run(def_file, figures):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_straps.py"), "--def", def_file, "--lefs", TECH,
         "--figures", figures],
        capture_output=True, text=True)


class CheckStraps(unittest.TestCase):
    def test_wide_m7_share_fails(self):
        # Five 0.544 um straps on a 10 um die; the M6 strap, the RECT shape
        # and the small via block 27 tracks, the vias on the straps none more.
        with tempfile.TemporaryDirectory() as folder:
            figures = os.path.join(folder, "figures.json")
            result = run(os.path.join(CASE, "grid.def"), figures)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FAIL  M7 straps: 56 of 156 tracks", result.stdout)
            self.assertIn("PASS  M6 straps: 27 of 156 tracks", result.stdout)
            with open(figures) as handle:
                self.assertEqual(json.load(handle)["m7_strap_track_pct"], 35.9)

    def test_no_supply_nets_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            bare = os.path.join(folder, "bare.def")
            with open(os.path.join(CASE, "grid.def")) as source, open(bare, "w") as target:
                text = source.read()
                target.write(text[:text.index("SPECIALNETS")] + "END DESIGN\n")
            result = run(bare, os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run: ", result.stdout)


if __name__ == "__main__":
    unittest.main()
