#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "breakdown_bad")


def run(case, folder):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "breakdown.py"), "--work", os.path.join(case, "work"),
         "--build", os.path.join(case, "build"), "--reference", os.path.join(case, "full_power.log"),
         "--report", os.path.join(folder, "breakdown.txt"), "--json", os.path.join(folder, "breakdown.json")],
        capture_output=True, text=True)


def copy_case(folder):
    case = os.path.join(folder, "case")
    shutil.copytree(CASE, case)
    return case


def edit(path, old, new):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))


class Breakdown(unittest.TestCase):
    def test_groups_off_the_total_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(CASE, folder)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("the power groups sum to 0.641 mW, this session's report gives 0.863 mW", result.stdout)
            self.assertFalse(os.path.exists(os.path.join(folder, "breakdown.json")))

    def test_matching_total_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            case = copy_case(folder)
            edit(os.path.join(case, "work", "power.log"), "4.44e-04", "2.22e-04")
            result = run(case, folder)
            self.assertEqual(result.returncode, 0, result.stdout)
            with open(os.path.join(folder, "breakdown.json")) as handle:
                figures = json.load(handle)
            self.assertEqual(figures["placed_instances"], 12)
            self.assertEqual(figures["hold_buffers"]["by_stage"], {"5_cts": 1, "7_eco": 1})
            self.assertEqual(figures["hold_buffers"]["by_endpoint"]["scan SI"], 1)
            self.assertEqual(figures["hold_buffers"]["by_endpoint"]["SRAM data"], 1)
            self.assertEqual(figures["repair_cells"]["scan enable tree"], 2)
            self.assertEqual(figures["repair_cells"]["setup, rebuffering"], 1)
            self.assertAlmostEqual(figures["power_mw"]["total"], 0.641)
            self.assertIn("PASS  breakdown", result.stdout)

    def add_spare(self, case):
        with open(os.path.join(case, "work", "instances.tsv"), "a") as handle:
            handle.write("spare_i000_nand2_0\tNAND2x1_ASAP7_75t_L\tcell\n")
        for report in ("power_full.json", "power_full_wires.json"):
            path = os.path.join(case, "work", report)
            with open(path) as handle:
                entries = json.load(handle)
            entries.append({"name": "spare_i000_nand2_0", "internal": 0.0, "switching": 0.0, "leakage": 2e-06,
                            "total": 2e-06})
            with open(path, "w") as handle:
                json.dump(entries, handle)
        edit(os.path.join(case, "work", "power.log"), "4.44e-04", "2.22e-04")
        edit(os.path.join(case, "build", "reports", "7_eco_summary.txt"), "without_macros 12", "without_macros 13")

    def test_spare_is_a_class_of_its_own(self):
        # The stage summary may count the spares as logic or as a class of their own.
        for summary in ("logic 5", "logic 4 spare 1"):
            with tempfile.TemporaryDirectory() as folder:
                case = copy_case(folder)
                self.add_spare(case)
                edit(os.path.join(case, "build", "reports", "7_eco_summary.txt"), "logic 4", summary)
                result = run(case, folder)
                self.assertEqual(result.returncode, 0, f"{summary}\n{result.stdout}")
                with open(os.path.join(folder, "breakdown.json")) as handle:
                    figures = json.load(handle)
                self.assertEqual(figures["classes"]["spare"], 1)
                self.assertEqual(figures["classes"]["logic"], 4)
                self.assertEqual(figures["spare_cells"], {"count": 1, "dynamic_mw": 0.0, "leakage_mw": 0.002})
                self.assertIn("Spare cells: 1, with 0.000 mW internal and switching", result.stdout)

    def test_spares_on_a_line_of_their_own(self):
        # The layout's report counts its spares apart from the placed
        # instances; a spare count that differs fails.
        for listed, code in (("1", 0), ("2", 1)):
            with tempfile.TemporaryDirectory() as folder:
                case = copy_case(folder)
                self.add_spare(case)
                summary = os.path.join(case, "build", "reports", "7_eco_summary.txt")
                with open(summary) as handle:
                    text = handle.read()
                with open(summary, "w") as handle:
                    handle.write(text.rstrip("\n").replace("without_macros 13", "without_macros 12")
                                 + f"\nspares {listed}\n")
                result = run(case, folder)
                self.assertEqual(result.returncode, code, result.stdout)
                if code:
                    self.assertIn("spare 1 against the stage's 2", result.stdout)

    def test_spare_counted_off_the_stage_summary_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            case = copy_case(folder)
            self.add_spare(case)
            result = run(case, folder)
            self.assertEqual(result.returncode, 1)
            self.assertIn("logic 5 against the stage's 4", result.stdout)

    def test_missing_input_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            case = copy_case(folder)
            os.remove(os.path.join(case, "work", "nets.tsv"))
            result = run(case, folder)
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run", result.stdout)
            self.assertIn("nets.tsv is missing", result.stdout)

    def test_hold_buffer_without_load_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            case = copy_case(folder)
            edit(os.path.join(case, "work", "power.log"), "4.44e-04", "2.22e-04")
            edit(os.path.join(case, "work", "nets.tsv"), "hold1/Y\tu_reg2/SI", "hold1/Y\t")
            result = run(case, folder)
            self.assertEqual(result.returncode, 1)
            self.assertIn("hold buffer hold1 drives nothing", result.stdout)

    def test_count_off_the_stage_summary_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            case = copy_case(folder)
            edit(os.path.join(case, "work", "power.log"), "4.44e-04", "2.22e-04")
            edit(os.path.join(case, "build", "reports", "7_eco_summary.txt"), "hold 2", "hold 3")
            result = run(case, folder)
            self.assertEqual(result.returncode, 1)
            self.assertIn("hold 2 against the stage's 3", result.stdout)


if __name__ == "__main__":
    unittest.main()
