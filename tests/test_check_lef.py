#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "lef_bad")


def run(lef, netlist=os.path.join(CASE, "ports.v")):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_lef.py"), "--lef", os.path.join(CASE, lef),
         "--netlist", netlist, "--tech", os.path.join(CASE, "tech.lef"), "--core", "1", "1", "19", "9"],
        capture_output=True, text=True)


class CheckLef(unittest.TestCase):
    def test_good_abstract_passes(self):
        result = run("good.lef")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS  sides: 4 east, 9 south, 4 west", result.stdout)
        self.assertIn("PASS  obstructions: M1 to M7 cover the core", result.stdout)

    def test_upper_layer_fails(self):
        result = run("upper_layer.lef")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  layers: M8 in pin rpt_clk; V8 in OBS", result.stdout)

    def test_pin_on_wrong_side_fails(self):
        result = run("wrong_side.lef")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("ing_valid on east, wanted west", result.stdout)
        self.assertIn("scan_en on north, wanted south", result.stdout)

    def test_missing_and_extra_pins_fail(self):
        result = run("missing_pin.lef")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  pins: 1 of 17 ports have no pin: rpt_data[1]", result.stdout)
        self.assertIn("FAIL  no extra pins: 1 signal pins are no port of the netlist: spare_in", result.stdout)

    def test_short_obstructions_fail(self):
        result = run("partial_obs.lef")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("not covered on M3 50.0%, M5 0.0%", result.stdout)

    def test_netlist_without_module_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = os.path.join(folder, "other.v")
            with open(netlist, "w") as handle:
                handle.write("module other (a);\n input a;\nendmodule\n")
            result = run("good.lef", netlist)
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run: ", result.stdout)


if __name__ == "__main__":
    unittest.main()
