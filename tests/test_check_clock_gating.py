#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF = os.path.join(ROOT, "build", "flow", "platform", "asap7sc7p5t_28_L_1x_220121a.lef")
CASE = os.path.join(ROOT, "tests", "cases", "gating_bad")


def run(netlist, figures):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_clock_gating.py"), "--netlist", netlist, "--lefs", LEF,
         "--figures", figures],
        capture_output=True, text=True)


class CheckClockGating(unittest.TestCase):
    def test_ungated_flops_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = os.path.join(folder, "figures.json")
            result = run(os.path.join(CASE, "synth.v"), figures)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FAIL  gated flops (synthesized): 1 of 4 flops behind a clock gate (25.0%", result.stdout)
            self.assertIn("2 of 2 flops in u_b ungated, 1 from port core_clk, 1 from port fe_clk", result.stdout)
            self.assertIn("1 of 1 flops in u_c ungated, 1 from AND2x2_ASAP7_75t_L u_c.clock_and", result.stdout)
            with open(figures) as handle:
                self.assertEqual(json.load(handle)["gated_flop_synth_pct"], 25.0)

    def test_spare_flops_are_left_out_of_the_share(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(CASE, "synth.v")) as handle:
                text = handle.read()
            spares = ("  TIELOx1_ASAP7_75t_L spare_i000_tielo (\n    .L(spare_i000_lo)\n  );\n"
                      "  SDFHx1_ASAP7_75t_L spare_i000_sdfh_0 (\n    .CLK(spare_i000_lo),\n    .D(spare_i000_lo),\n"
                      "    .SE(spare_i000_lo),\n    .SI(spare_i000_lo)\n  );\n")
            netlist = os.path.join(folder, "synth.v")
            with open(netlist, "w") as handle:
                handle.write(text.replace("endmodule", spares + "endmodule"))
            figures = os.path.join(folder, "figures.json")
            result = run(netlist, figures)
            self.assertIn("FAIL  gated flops (synthesized): 1 of 4 flops behind a clock gate (25.0%", result.stdout)
            self.assertIn("synthesized: 1 spare flops, left out of the share", result.stdout)
            with open(figures) as handle:
                recorded = json.load(handle)
            self.assertEqual(recorded["gated_flop_synth_pct"], 25.0)
            self.assertEqual(recorded["spare_flops_synthesized"], 1)

    def test_missing_netlist_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run(os.path.join(CASE, "absent.v"), os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()
