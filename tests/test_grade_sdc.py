import json
import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_grade_sdc.py")
STUB = os.path.join(ROOT, "tests", "cases", "grade_sdc", "prs_engine.v")
BAD = os.path.join(ROOT, "tests", "cases", "grade_sdc_bad")
SDC = os.path.join(ROOT, "constraints", "func.sdc")
RTL = os.path.join(ROOT, "rtl", "prs_engine.sv")

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_grade_sdc  # noqa: E402
from figures import Failed  # noqa: E402


def run(grade, *options):
    return subprocess.run([sys.executable, SCRIPT, "--grade", grade, *options],
                          capture_output=True, text=True, timeout=120)


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def edited_sdc(case, folder):
    # The copy keeps its relative source of constraints/grades.tcl, which the
    # check resolves from the project root.
    with open(os.path.join(BAD, case)) as handle:
        edit = json.load(handle)
    with open(SDC) as handle:
        text = handle.read()
    if text.count(edit["replace"]) != 1:
        raise AssertionError(f"{case} no longer applies to {SDC}: {edit['replace']}")
    path = os.path.join(folder, "func.sdc")
    with open(path, "w") as handle:
        handle.write(text.replace(edit["replace"], edit["with"]))
    return edit["grade"], path


def ports(path, pattern):
    with open(path) as handle:
        text = handle.read()
    declarations = text[text.index("module prs_engine"):]
    declarations = declarations[:declarations.index("endmodule")]
    return re.findall(pattern, declarations, re.M)


class GradeSdc(unittest.TestCase):
    def test_stub_has_the_ports_of_the_rtl(self):
        rtl = ports(RTL, r"^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)\s*,?\s*$")
        stub = ports(STUB, r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;\s*$")
        self.assertEqual(len(rtl), 16)
        self.assertEqual(stub, rtl)

    def test_grade_1500_passes(self):
        result = run("1500")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(failures(result.stdout), [])
        for line in ("PASS  core_clk period: expected 666, read 666.000000",
                     "PASS  half_clk period: expected 1332, read 1332.000000",
                     "PASS  rpt_clk setup uncertainty: expected 39.96, read 39.9",
                     "PASS  fe_clk to core_clk max delay: expected 666, read 666.000000",
                     "PASS  scan_out[*] output delay -max: expected 333 against core_clk",
                     "40 passed, 0 failed"):
            self.assertIn(line, result.stdout)

    def test_grade_1350_passes(self):
        result = run("1350")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(failures(result.stdout), [])
        for line in ("PASS  core_clk setup uncertainty: expected 22.2, read 22.2",
                     "PASS  fe_rst_n max delay: expected 740, read 740.000000",
                     "PASS  scan_in[*] input delay -max: expected 370 against core_clk",
                     "40 passed, 0 failed"):
            self.assertIn(line, result.stdout)

    def test_crossing_left_at_740_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            grade, sdc = edited_sdc("crossing_at_740.json", folder)
            result = run(grade, "--sdc", sdc)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(failures(result.stdout), ["FAIL  fe_clk to core_clk max delay: expected 666, read 740.000000"])

    def test_uncertainty_rounded_down_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            grade, sdc = edited_sdc("uncertainty_rounded_down.json", folder)
            result = run(grade, "--sdc", sdc)
        self.assertEqual(result.returncode, 1, result.stdout)
        # The timer reads 19.97 back in single precision, as 19.969999.
        self.assertEqual(len(failures(result.stdout)), 1, result.stdout)
        self.assertRegex(failures(result.stdout)[0],
                         r"^FAIL  core_clk setup uncertainty: expected 19\.98, read 19\.9(69999|70000)$")

    def test_timer_error_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            sdc = os.path.join(folder, "func.sdc")
            with open(SDC) as handle:
                text = handle.read()
            with open(sdc, "w") as handle:
                handle.write(text.replace("source constraints/grades.tcl", "source constraints/absent.tcl"))
            result = run("1500", "--sdc", sdc)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  check_grade_sdc could not run: timer error:", result.stdout)
        self.assertIn("constraints/absent.tcl", result.stdout)

    def test_missing_netlist_fails(self):
        result = run("1500", "--netlist", os.path.join(BAD, "absent.v"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("could not run", result.stdout)

    def test_unknown_grade_fails(self):
        result = run("1600")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("could not run: grade 1600 is not in", result.stdout)

    def test_unread_constraint_fails(self):
        with self.assertRaisesRegex(Failed, "no rule for the command set_clock_latency"):
            check_grade_sdc.read_written("set_clock_latency -source 20.000000 [get_clocks {core_clk}]\n")
        with self.assertRaisesRegex(Failed, "unknown option -comment_text"):
            check_grade_sdc.read_written("set_max_delay -comment_text x 666.000000\n")


if __name__ == "__main__":
    unittest.main()
