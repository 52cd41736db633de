#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(ROOT, "build", "flow", "platform")
LEFS = [os.path.join(PLATFORM, lef) for lef in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
CASE = os.path.join(ROOT, "tests", "cases", "cells_bad")


def run(def_file, figures):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_cells.py"), "--def", def_file,
         "--netlist", os.path.join(CASE, "synth.v"), "--lefs", *LEFS, "--figures", figures],
        capture_output=True, text=True)


class CheckCells(unittest.TestCase):
    def test_bad_mix_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = os.path.join(folder, "figures.json")
            result = run(os.path.join(CASE, "placed.def"), figures)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FAIL  SLVT share: 3 of 4 placed cells (75.0%", result.stdout)
            self.assertIn("FAIL  starting utilization", result.stdout)
            with open(figures) as handle:
                self.assertEqual(json.load(handle)["slvt_share_pct"], 75.0)

    def test_waived_utilization(self):
        # The bad case takes 1.62% of its core: over a target of 0.5%, waived
        # up to 2% and failed with a ceiling of 1.6%.
        with tempfile.TemporaryDirectory() as folder:
            figures = os.path.join(folder, "figures.json")
            def judge(ceiling):
                return subprocess.run(
                    [sys.executable, os.path.join(ROOT, "scripts", "check_cells.py"), "--def",
                     os.path.join(CASE, "placed.def"), "--netlist", os.path.join(CASE, "synth.v"), "--lefs", *LEFS,
                     "--figures", figures, "--utilization", "0.5", "--utilization-waived", ceiling],
                    capture_output=True, text=True)
            self.assertIn("WAIVED  starting utilization", judge("0.02").stdout)
            self.assertIn("FAIL  starting utilization", judge("0.016").stdout)

    def test_spares_are_left_out_of_the_share(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(CASE, "placed.def")) as handle:
                text = handle.read()
            spares = ("    - spare_i000_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 6480 0 ) FS ;\n"
                      "    - spare_i000_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 7560 0 ) FS ;\n")
            text = text.replace("COMPONENTS 6 ;\n", "COMPONENTS 8 ;\n" + spares)
            placed = os.path.join(folder, "placed.def")
            with open(placed, "w") as handle:
                handle.write(text)
            figures = os.path.join(folder, "figures.json")
            result = run(placed, figures)
            self.assertIn("FAIL  SLVT share: 3 of 4 placed cells (75.0%", result.stdout)
            self.assertIn("and 2 spare cells left out", result.stdout)
            with open(figures) as handle:
                recorded = json.load(handle)
            self.assertEqual(recorded["slvt_share_pct"], 75.0)
            self.assertEqual(recorded["spare_cells"], 2)

    def test_missing_def_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = os.path.join(folder, "figures.json")
            result = run(os.path.join(CASE, "absent.def"), figures)
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run", result.stdout)
            with open(figures) as handle:
                self.assertIsNone(json.load(handle)["slvt_share_pct"])


if __name__ == "__main__":
    unittest.main()
