#!/usr/bin/env python3
import glob
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "spares")
SETTINGS = os.path.join(ROOT, "flow", "spares.json")
LIBERTY = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib",
                                        "NLDM", "asap7sc7p5t_[AS][OI]*_LVT_SS_nldm_211120.lib.gz")))
RC = os.path.join(ROOT, "build", "flow", "platform", "setRC.tcl")


def run(case, folder, *extra, settings=SETTINGS):
    figures = os.path.join(folder, "figures.json")
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_spares.py"), "--def", os.path.join(CASE, case),
         "--lefs", os.path.join(CASE, "cells.lef"), "--settings", settings, "--figures", figures, *extra],
        capture_output=True, text=True)
    verdicts = {}
    for line in result.stdout.splitlines():
        verdict, _, rest = line.partition("  ")
        verdicts[rest.split(":")[0]] = verdict
    recorded = {}
    if os.path.exists(figures):
        with open(figures) as handle:
            recorded = json.load(handle)
    return result, verdicts, recorded


class CheckSpares(unittest.TestCase):
    def test_cases_match_their_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(CASE, "make_cases.py")) as handle:
                script = handle.read()
            copy = os.path.join(folder, "make_cases.py")
            with open(copy, "w") as handle:
                handle.write(script.replace('os.path.join(HERE, "..", "..", "..", "flow", "spares.json")', repr(SETTINGS)))
            subprocess.run([sys.executable, copy], check=True)
            for name in sorted(os.listdir(CASE)):
                if name.endswith((".def", ".lef")):
                    with open(os.path.join(CASE, name)) as committed, open(os.path.join(folder, name)) as fresh:
                        self.assertEqual(committed.read(), fresh.read(), name)

    def test_good_case_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result, verdicts, figures = run("good.def", folder)
        self.assertEqual(result.returncode, 0, result.stdout)
        for judge in ("spare islands", "spare reach", "spare capacity"):
            self.assertEqual(verdicts.get(judge), "PASS", result.stdout)
        self.assertIn("95 spare cells in 5 islands (5 complete), 13.5 um2, 0 in use", result.stdout)
        self.assertEqual(figures["spares_islands"], 5)
        self.assertEqual(figures["spares_cells"], 95)
        self.assertEqual(figures["spares_reach_worst_um"], 11.0)

    def test_faults_fail(self):
        expected = {
            "island_removed.def": ("spare reach", "1 of 9 logic cells beyond 20 um of a complete island; worst 40.0 um, "
                                                  "_1234_ at (98.0, 22.0)"),
            "type_missing.def": ("spare islands", "island 001 lacks xor2"),
            "capacity_short.def": ("spare capacity", "u_ingress needs 10 nand2 and finds 9"),
        }
        for case, (judge, message) in expected.items():
            with tempfile.TemporaryDirectory() as folder:
                result, verdicts, _ = run(case, folder)
            self.assertEqual(result.returncode, 1, f"{case}\n{result.stdout}")
            self.assertEqual(verdicts.get(judge), "FAIL", f"{case}\n{result.stdout}")
            self.assertIn(message, result.stdout, case)
        self.assertIn("3 in use", result.stdout)

    def test_unreadable_inputs_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            broken = os.path.join(folder, "broken.def")
            with open(os.path.join(CASE, "good.def")) as handle:
                text = handle.read()
            with open(broken, "w") as handle:
                handle.write(text.replace("+ PLACED ( 26000 18000 ) N ;", "+ PLACED 26000 18000 N ;", 1))
            bare = os.path.join(folder, "bare.def")
            with open(bare, "w") as handle:
                handle.write("\n".join(line for line in text.splitlines() if "spare_" not in line) + "\n")
            for path, message in ((broken, "cannot read the place of u_ingress"), (bare, "has no instance named spare_*"),
                                  (os.path.join(folder, "absent.def"), "No such file")):
                result, _, figures = run(path, folder)
                self.assertEqual(result.returncode, 1, result.stdout)
                self.assertIn("could not run", result.stdout)
                self.assertIn(message, result.stdout)
                self.assertIsNone(figures["spares_islands"])

    @unittest.skipUnless(LIBERTY and os.path.exists(RC), "needs the kit's slow Liberty and the platform's setRC.tcl")
    def test_mapping_reach(self):
        with tempfile.TemporaryDirectory() as folder:
            result, verdicts, figures = run("good.def", folder, "--liberty", *LIBERTY, "--rc", RC)
            self.assertEqual(verdicts.get("mapping reach"), "PASS", result.stdout)
            self.assertEqual(figures["spares_mapping_reach_um"], 41)
            with open(SETTINGS) as handle:
                settings = json.load(handle)
            settings["mapping_reach_um"] = 60
            longer = os.path.join(folder, "spares.json")
            with open(longer, "w") as handle:
                json.dump(settings, handle)
            result, verdicts, _ = run("good.def", folder, "--liberty", *LIBERTY, "--rc", RC, settings=longer)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertEqual(verdicts.get("mapping reach"), "FAIL", result.stdout)
            self.assertIn("60 um used, the weakest spare gates stay within both bounds up to 41 um", result.stdout)


if __name__ == "__main__":
    unittest.main()
