#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "idle_power_bad")


def run(work, figures):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_idle_power.py"), "--work", work, "--figures", figures],
        capture_output=True, text=True)


class CheckIdlePower(unittest.TestCase):
    def test_high_idle_power_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = os.path.join(folder, "figures.json")
            result = run(CASE, figures)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FAIL  idle power: 4.000 mW idle over 10.000 mW at full load, 40.0%", result.stdout)
            self.assertIn("PASS  idle window", result.stdout)
            with open(figures) as handle:
                self.assertEqual(json.load(handle)["idle_power_pct"], 40.0)

    def test_run_that_stops_early_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            work = os.path.join(folder, "work")
            shutil.copytree(CASE, work)
            with open(os.path.join(work, "result.txt"), "w") as handle:
                handle.write("window full timeout 20359.990\nwindow idle finish 50000.000\n")
            result = run(work, os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("FAIL  idle window: 108007.070 to 112076.707 ns, the netlist run ended by finish", result.stdout)

    def test_moved_mark(self):
        # The idle window of the case is 4,069.6 ns long, so 1% is 40.7 ns.
        for shift, passed in ((17.316, True), (60.0, False)):
            with tempfile.TemporaryDirectory() as folder:
                work = os.path.join(folder, "work")
                shutil.copytree(CASE, work)
                path = os.path.join(work, "idle.log")
                with open(path) as handle:
                    text = handle.read()
                with open(path, "w") as handle:
                    handle.write(text.replace("FIGURE idle_start_ns 108007.070",
                                              f"FIGURE idle_start_ns {108007.070 + shift:.3f}"))
                result = run(work, os.path.join(folder, "figures.json"))
                if passed:
                    self.assertIn(f"PASS  idle window: 108007.070 to 112076.707 ns, the netlist run ended by timeout "
                                  f"at 112076.707 ns, idle_start_ns +{shift:.3f} ns from the RTL run", result.stdout)
                else:
                    self.assertIn("FAIL  idle window: 108007.070 to 112076.707 ns, the netlist run ended by timeout "
                                  "at 112076.707 ns, with idle_start_ns away from the RTL run by more than 40.7 ns",
                                  result.stdout)

    def test_missing_power_report_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            work = os.path.join(folder, "work")
            shutil.copytree(CASE, work)
            os.remove(os.path.join(work, "idle_power.log"))
            figures = os.path.join(folder, "figures.json")
            result = run(work, figures)
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run", result.stdout)
            with open(figures) as handle:
                self.assertIsNone(json.load(handle)["idle_power_pct"])

    def test_power_without_wires_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            work = os.path.join(folder, "work")
            shutil.copytree(CASE, work)
            path = os.path.join(work, "full_power.log")
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace("Wire capacitance: 7.6161", "Wire capacitance: 0.0000"))
            result = run(work, os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("shows no wire capacitance on the clock port's net", result.stdout)

    def add_spares(self, work, listed=True):
        for window in ("full", "idle"):
            report = os.path.join(work, f"{window}_pins_spares.json")
            with open(report, "w") as handle:
                json.dump([{"name": f"spare_i000_nand2_{index}", "internal": 0.0, "switching": 0.0, "leakage": 1.5e-06,
                            "total": 1.5e-06} for index in range(2)], handle)
            with open(os.path.join(work, f"{window}_power.log"), "a") as handle:
                handle.write("spare_cells 2\n" + (f"spare_power {report}\n" if listed else ""))

    def test_spares_are_reported_apart(self):
        with tempfile.TemporaryDirectory() as folder:
            work = os.path.join(folder, "work")
            shutil.copytree(CASE, work)
            self.add_spares(work)
            figures = os.path.join(folder, "figures.json")
            result = run(work, figures)
            self.assertIn("FAIL  idle power: 4.000 mW idle over 10.000 mW at full load, 40.0%", result.stdout)
            self.assertIn("full: 2 spare cells, inside the groups above, with 0.0030 mW leakage", result.stdout)
            with open(figures) as handle:
                self.assertEqual(json.load(handle)["spare_leakage_full_mw"], 0.003)

    def test_spares_without_their_report_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            work = os.path.join(folder, "work")
            shutil.copytree(CASE, work)
            self.add_spares(work, listed=False)
            result = run(work, os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("counts 2 spare cells without their power report", result.stdout)


if __name__ == "__main__":
    unittest.main()
