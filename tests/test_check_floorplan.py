#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(ROOT, "build", "flow", "platform")
LEFS = ["tech7.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]
CASE = os.path.join(ROOT, "tests", "cases", "floorplan_bad")


class CheckFloorplan(unittest.TestCase):
    def test_bad_floorplan_fails(self):
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
             "--def", os.path.join(CASE, "placed.def"), "--netlist", os.path.join(CASE, "synth.v"),
             "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
             "--lefs", *[os.path.join(PLATFORM, lef) for lef in LEFS]],
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        for line in ("FAIL  aspect", "FAIL  utilization", "FAIL  orientation u_store.u_macro",
                     "FAIL  pin sides: ing_valid on the east edge", "FAIL  scan flops"):
            self.assertIn(line, result.stdout)
        self.assertIn("PASS  upper layers", result.stdout)

    def test_waived_utilization(self):
        # The bad case's cells and macros take 15.35% of its core: over a target
        # of 14%, waived up to 15.5% and failed with a ceiling of 15.0%.
        def judge(ceiling):
            return subprocess.run(
                [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
                 "--def", os.path.join(CASE, "placed.def"), "--netlist", os.path.join(CASE, "synth.v"),
                 "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
                 os.path.join(ROOT, "tests", "cases", "floorplan_waiver", "settings.tcl"),
                 "--lefs", *[os.path.join(PLATFORM, lef) for lef in LEFS], "--utilization-waived", ceiling],
                capture_output=True, text=True)
        self.assertIn("WAIVED  utilization: 15.35% of the core", judge("0.155").stdout)
        self.assertIn(", waived up to 15.5%\n", judge("0.155").stdout)
        self.assertIn("FAIL  utilization: 15.35% of the core", judge("0.150").stdout)
        self.assertIn(", over the waived 15.0%\n", judge("0.150").stdout)

    def test_frozen_pins(self):
        def judge(pins):
            return subprocess.run(
                [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
                 "--def", os.path.join(CASE, "placed.def"), "--netlist", os.path.join(CASE, "synth.v"),
                 "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
                 "--lefs", *[os.path.join(PLATFORM, lef) for lef in LEFS],
                 "--pins", os.path.join(ROOT, "tests", "cases", "frozen_pins", pins)],
                capture_output=True, text=True)
        self.assertIn("PASS  frozen pins: 2 signal pins where", judge("same.tcl").stdout)
        self.assertIn("FAIL  frozen pins: core_clk at M5 (50.000, 0.042), not M5 (28.428, 0.042)\n",
                      judge("moved.tcl").stdout)
        result = judge("unread.tcl")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("unread line", result.stdout + result.stderr)

    def test_asynchronous_flop_without_multiplexer_fails(self):
        case = os.path.join(ROOT, "tests", "cases", "floorplan_async")
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
             "--def", os.path.join(case, "placed.def"), "--netlist", os.path.join(case, "synth.v"),
             "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
             "--lefs", *[os.path.join(PLATFORM, lef) for lef in LEFS]],
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  scan flops: 1 scan flops for 2 synthesized flops, 0 spare flops apart, 1 left plain such as u_async\n",
                      result.stdout)

    def test_spare_flop_is_counted_apart(self):
        # A spare flop is neither a synthesized flop nor one left plain; a flop
        # without the spare prefix is a scan flop too many.
        case = os.path.join(ROOT, "tests", "cases", "floorplan_async")
        with open(os.path.join(case, "placed.def")) as handle:
            text = handle.read()
        outcomes = {}
        for name in ("spare_i000_sdfh_0", "extra_sdfh_0"):
            added = text.replace("COMPONENTS 4 ;", "COMPONENTS 5 ;").replace(
                "END COMPONENTS", f"    - {name} SDFHx1_ASAP7_75t_L + PLACED ( 80000 2160 ) N ;\nEND COMPONENTS")
            with tempfile.TemporaryDirectory() as folder:
                design = os.path.join(folder, "placed.def")
                with open(design, "w") as handle:
                    handle.write(added)
                result = subprocess.run(
                    [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
                     "--def", design, "--netlist", os.path.join(case, "synth.v"),
                     "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
                     "--lefs", *[os.path.join(PLATFORM, lef) for lef in LEFS]],
                    capture_output=True, text=True)
            outcomes[name] = next(line for line in result.stdout.splitlines() if "scan flops:" in line)
        self.assertEqual(outcomes["spare_i000_sdfh_0"],
                         "FAIL  scan flops: 1 scan flops for 2 synthesized flops, 1 spare flops apart, "
                         "1 left plain such as u_async")
        self.assertEqual(outcomes["extra_sdfh_0"],
                         "FAIL  scan flops: 2 scan flops for 2 synthesized flops, 0 spare flops apart, "
                         "1 left plain such as u_async")

    def test_missing_file_fails(self):
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
             "--def", os.path.join(CASE, "absent.def"), "--netlist", os.path.join(CASE, "synth.v"),
             "--settings", os.path.join(ROOT, "flow", "settings.tcl"), "--lefs", os.path.join(PLATFORM, "tech7.lef")],
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
