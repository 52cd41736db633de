#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Layer numbers of the kit's map: M1 19, M7 70, M9 90 and V8 85
M1, M7, M9, V8 = (19, 0), (70, 0), (90, 2), (85, 0)


def write_gds(path, lower=True, upper=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("prs_engine")
    child = layout.create_cell("leaf")
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(5000, 5000))))
    if lower:
        child.shapes(layout.layer(*M1)).insert(db.Box(0, 0, 1000, 180))
        top.shapes(layout.layer(*M7)).insert(db.Box(0, 0, 544, 20000))
    if upper:
        child.shapes(layout.layer(*V8)).insert(db.Box(100, 100, 180, 180))
        top.shapes(layout.layer(*M9)).insert(db.Text("VDD", db.Trans(db.Point(2000, 3000))))
    layout.write(path)


def run(gds, figures):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_gds_layers.py"), "--gds", gds, "--figures", figures],
        capture_output=True, text=True)


class CheckGdsLayers(unittest.TestCase):
    def test_upper_shapes_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            gds, figures = os.path.join(folder, "bad.gds"), os.path.join(folder, "figures.json")
            write_gds(gds, upper=True)
            result = run(gds, figures)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FAIL  upper layers: 2 shapes on M9 90/2, V8 85/0", result.stdout)
            self.assertIn("the first on M9 90/2 at (2.000, 3.000) um in cell prs_engine", result.stdout)
            with open(figures) as handle:
                self.assertEqual(json.load(handle)["gds_upper_layer_shapes"], 2)

    def test_clean_layout_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            gds = os.path.join(folder, "good.gds")
            write_gds(gds)
            result = run(gds, os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("PASS  upper layers: no shape on M8, M9, V7, V8, V9", result.stdout)

    def test_layout_without_lower_layers_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            gds = os.path.join(folder, "empty.gds")
            write_gds(gds, lower=False)
            result = run(gds, os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run", result.stdout)

    def test_missing_gds_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(os.path.join(folder, "absent.gds"), os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
