import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "drc_window_cover.py")
DRIVER = os.path.join(ROOT, "scripts", "drc_seed_draws.sh")
CASES = os.path.join(ROOT, "tests", "cases", "drc_cover")
M2, M3 = (20, 0), (30, 0)


def write_window(box_file, gds_file):
    # Wires along each edge of the window, and two that cross it and are kept
    # whole, as the sign-off's clip does
    with open(box_file) as handle:
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in handle.read().split())
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    vertical, horizontal = top.shapes(layout.layer(*M3)), top.shapes(layout.layer(*M2))
    vertical.insert(db.Box(x0, y0, x0 + 24, y1))
    vertical.insert(db.Box(x1 - 24, y0 - 2000, x1, y1 + 2000))
    horizontal.insert(db.Box(x0, y0, x1, y0 + 18))
    horizontal.insert(db.Box(x0 - 3000, y1 - 18, x1 + 3000, y1))
    layout.write(gds_file)


def copy_draws(folder):
    for name in os.listdir(CASES):
        source = os.path.join(CASES, name)
        if not os.path.isdir(source):
            continue
        target = os.path.join(folder, name)
        shutil.copytree(source, target)
        windows = os.path.join(target, "drc")
        for box in os.listdir(windows):
            if box.endswith(".box"):
                write_window(os.path.join(windows, box), os.path.join(windows, box[:-4] + ".gds"))


# A stand-in for the sign-off command, which copies the case draw of its seed
FAKE_SIGNOFF = """#!/usr/bin/env python3
import os, shutil, sys
arguments = sys.argv[1:]
seed, out = arguments[arguments.index("--seed") + 1], arguments[arguments.index("--out") + 1]
draws = dict(pair.split(":") for pair in os.environ["FAKE_DRAWS"].split(","))
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(os.path.join(os.environ["FAKE_CASES"], draws[seed]), out)
"""


class DrcWindowCover(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp()
        copy_draws(cls.folder)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def run_cover(self, *draws, complete=False):
        command = [sys.executable, SCRIPT, "--def", os.path.join(CASES, "trial.def"),
                   "--changed", os.path.join(CASES, "changed.txt")]
        for draw in draws:
            seed, name = draw.split(":")
            command += ["--draw", f"{seed}={os.path.join(self.folder, name)}"]
        if complete:
            command.append("--complete")
        return subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)

    def test_complete_coverage_passes(self):
        result = self.run_cover("base:base", "1:seed_1", "2:seed_2")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[0], "changed nets: 3, in 5 of the die's 6 windows (3 x 2 of 8.333 x 7.500 um, column,row from the lower left corner)")
        self.assertIn("seed base, drc pass, 3 of 3 items passed, 2 windows judged, 1 of them with changed nets, "
                      "1 new, 1 of 5 covered", lines[1])
        self.assertEqual(lines[2], "  judged: 0,0 1,0")
        self.assertIn("seed 2, drc pass, 3 of 3 items passed, 2 windows judged, 2 of them with changed nets, "
                      "2 new, 5 of 5 covered", lines[5])
        self.assertEqual(lines[-1], "PASS  drc cover: all 5 windows with changed nets judged, by 3 draws")
        self.assertEqual(self.run_cover("base:base", "1:seed_1", "2:seed_2", complete=True).returncode, 0)

    def test_incomplete_coverage_fails(self):
        result = self.run_cover("base:base", "1:seed_1")
        self.assertEqual(result.returncode, 1, result.stderr)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[-7:], [
            "windows with changed nets that no draw judged: 2",
            "  2,0 2,1",
            "nets never judged: 1",
            "  c: 2,0",
            "nets judged in part: 1",
            "  b: unjudged in 2,1",
            "FAIL  drc cover: 2 windows with changed nets unjudged",
        ])
        stop = self.run_cover("base:base", "1:seed_1", complete=True)
        self.assertEqual(stop.returncode, 1, stop.stderr)
        self.assertEqual(stop.stdout, "drc cover: 3 of 5 windows with changed nets judged, incomplete\n")

    def test_pin_counts_for_its_window(self):
        result = self.run_cover("2:seed_2")
        self.assertEqual(result.returncode, 1)
        self.assertIn("  a: 0,0 0,1", result.stdout.splitlines())

    def test_missing_folder_fails(self):
        result = self.run_cover("base:base", "1:seed_1", "2:seed_absent")
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"seed_absent: seed 2, cannot be used: .*seed_absent is not a folder")
        self.assertIn("FAIL  drc cover: seed 2 cannot be used", result.stdout)
        self.assertEqual(self.run_cover("base:base", "2:seed_absent", complete=True).returncode, 2)

    def test_failed_drc_fails(self):
        result = self.run_cover("base:base", "1:seed_1", "2:seed_failed")
        self.assertEqual(result.returncode, 1)
        self.assertIn("seed 2, drc fail, 2 of 3 items passed, 2 windows judged", result.stdout)
        self.assertIn("windows with changed nets that no draw judged: 0", result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "FAIL  drc cover: the drc of seed 2 is fail")
        stop = self.run_cover("base:base", "1:seed_1", "2:seed_failed", complete=True)
        self.assertEqual(stop.returncode, 2)
        self.assertIn("the drc of seed 2 is fail", stop.stderr)

    def test_missing_window_file_fails(self):
        result = self.run_cover("base:base", "1:seed_1", "2:seed_short")
        self.assertEqual(result.returncode, 1)
        self.assertIn("holds 1 window files, the report says the deck ran on 2", result.stdout)

    def test_unreadable_window_fails(self):
        result = self.run_cover("base:base", "1:seed_1", "2:seed_unread")
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"window1\.gds cannot be read")

    def test_window_off_the_grid_fails(self):
        result = self.run_cover("base:base", "1:seed_1", "2:seed_offgrid")
        self.assertEqual(result.returncode, 1)
        self.assertIn("window0 (4.000 0.000 14.600 8.100 um) fits none of the die's windows", result.stdout)

    def test_window_of_two_places_fails(self):
        result = self.run_cover("base:base", "1:seed_1", "2:seed_small")
        self.assertEqual(result.returncode, 1)
        self.assertIn("window0 (7.800 2.000 9.200 4.000 um) fits 2 of the die's windows", result.stdout)

    def test_draw_of_another_layout_fails(self):
        result = self.run_cover("base:base", "1:seed_1", "2:seed_stale")
        self.assertEqual(result.returncode, 1)
        self.assertIn("was run on another", result.stdout)

    def test_report_without_drc_fails(self):
        result = self.run_cover("base:base", "1:seed_1", "2:seed_no_drc")
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no drc check with a status and items", result.stdout)


class DrcSeedDraws(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.cases = os.path.join(self.folder, "cases")
        copy_draws(self.cases)
        self.eco = os.path.join(self.folder, "eco_trial")
        os.makedirs(self.eco)
        shutil.copy(os.path.join(CASES, "trial.def"), os.path.join(self.eco, "final.def"))
        shutil.copy(os.path.join(CASES, "changed.txt"), os.path.join(self.eco, "changed_nets.txt"))
        with open(os.path.join(self.eco, "final.gds"), "w") as handle:
            handle.write("layout\n")
        # The case draws name the copied layout among their inputs.
        inputs = {}
        for name in ("final.def", "final.gds"):
            with open(os.path.join(self.eco, name), "rb") as handle:
                inputs[os.path.join(self.eco, name)] = hashlib.sha256(handle.read()).hexdigest()
        for name in os.listdir(self.cases):
            path = os.path.join(self.cases, name, "report.json")
            with open(path) as handle:
                report = json.load(handle)
            report["inputs"] = inputs
            with open(path, "w") as handle:
                json.dump(report, handle)
        self.signoff = os.path.join(self.folder, "signoff")
        with open(self.signoff, "w") as handle:
            handle.write(FAKE_SIGNOFF)
        os.chmod(self.signoff, 0o755)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def drive(self, draws, last_seed=10):
        base = os.path.join(self.folder, "signoff_out", "eco_trial")
        shutil.copytree(os.path.join(self.cases, "base"), base)
        environment = dict(os.environ, SIGNOFF=self.signoff, PYTHON_EXE=sys.executable, LAST_SEED=str(last_seed),
                           FAKE_DRAWS=draws, FAKE_CASES=self.cases)
        result = subprocess.run(["bash", DRIVER, "config.toml", base, self.eco], capture_output=True, text=True,
                                timeout=300, cwd=ROOT, env=environment)
        with open(os.path.join(self.eco, "reports", "drc_seeds.txt")) as handle:
            report = handle.read()
        return result, report

    def test_stops_when_complete(self):
        result, report = self.drive("1:seed_1,2:seed_2,3:seed_failed")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("drc seeds: seed 2 into", result.stdout)
        self.assertNotIn("seed 3", result.stdout)
        self.assertTrue(report.endswith("PASS  drc cover: all 5 windows with changed nets judged, by 3 draws\n"))

    def test_failed_draw_stops_and_fails(self):
        result, report = self.drive("1:seed_failed,2:seed_1")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertNotIn("seed 2", result.stdout)
        self.assertIn("FAIL  drc cover: the drc of seed 1 is fail", report)

    def test_last_seed_leaves_nets_unjudged(self):
        result, report = self.drive("1:seed_1,2:seed_2", last_seed=1)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("nets never judged: 1\n  c: 2,0\n", report)


if __name__ == "__main__":
    unittest.main()
