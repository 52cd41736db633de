#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAND_IN = os.path.join("tests", "cases", "reset_x_bad", "prs_engine.sv")

# Summary of a run that meets every rule, which each case below spoils in one place.
GOOD_LOG = """\
reset x: core reset at 0.000 ns with rpt_valid 0 after 0 beats, low throughout
reset x: core reset at 118.740 ns with rpt_valid 0 after 0 beats, low throughout
reset x: core reset at 248.980 ns with rpt_valid 1 after 1 beats, low throughout
reset x: ing_ready known in 110 samples
reset x: rpt_valid known in 1267 samples
reset x: rpt_last known in 1267 samples
reset x: rpt_clk known in 1110 samples
reset x: scan_out known in 1198 samples
reset x: ing_ready low in all 29 samples where it must be low
reset x: rpt_valid low in all 693 samples where it must be low
reset x: rpt_last low in all 1222 samples where it must be low
reset x: rpt_clk 281 periods, 0 shorter than 1.480 ns, shortest 1.480 ns at 257.890 ns
reset x: rpt_clk 282 high phases, 0 shorter than 0.370 ns, shortest 0.370 ns at 256.780 ns
reset x: rpt_clk 281 low phases, 0 shorter than 0.370 ns, shortest 1.110 ns at 262.330 ns
reset x: rpt_clk longest period 2.220 ns
reset x: rpt_clk must be known from 58.090 ns, last unknown at 50.690 ns
reset x: 4 of 4 read-back responses correct
reset x: pass
"""
GOOD_RESULT = "exit 0\nended finish 468.790\n"


def judge(work, figures, options=()):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_reset_x.py"), "--log", os.path.join(work, "sim.log"),
         "--result", os.path.join(work, "result.txt"), "--key", "reset_unknown_outputs", "--figures", figures,
         *options],
        capture_output=True, text=True)


def judge_log(log, result=GOOD_RESULT, options=()):
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "sim.log"), "w") as handle:
            handle.write(log)
        with open(os.path.join(folder, "result.txt"), "w") as handle:
            handle.write(result)
        return judge(folder, os.path.join(folder, "figures.json"), options)


def spoil(old, new):
    if old not in GOOD_LOG:
        raise ValueError(f"the good log has no line {old!r}")
    return GOOD_LOG.replace(old, new)


class CheckResetX(unittest.TestCase):
    def test_good_log_passes(self):
        result = judge_log("Compiling 35 files\n" + GOOD_LOG)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_unreset_output_fails(self):
        # A stand-in of the top whose rpt_valid and rpt_last have no reset,
        # and whose rpt_clk runs at the core rate, runs in the testbench.
        with tempfile.TemporaryDirectory() as folder:
            environment = dict(os.environ, THREADS="1", RTL_FILES=STAND_IN)
            simulation = subprocess.run(["tools/reset_sim.sh", "rtl", folder], cwd=ROOT, env=environment,
                                        capture_output=True, text=True)
            self.assertEqual(simulation.returncode, 0, simulation.stdout + simulation.stderr)
            figures = os.path.join(folder, "figures.json")
            result = judge(folder, figures)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FAIL  rpt_valid: rpt_valid unknown in", result.stdout)
            self.assertIn("FAIL  rpt_last", result.stdout)
            self.assertIn("PASS  ing_ready", result.stdout)
            self.assertIn("FAIL  rpt_clk periods: rpt_clk ", result.stdout)
            self.assertIn("shortest 0.740 ns", result.stdout)
            self.assertIn("FAIL  reset in a packet", result.stdout)
            self.assertIn("FAIL  testbench: verdict fail", result.stdout)
            with open(figures) as handle:
                self.assertEqual(json.load(handle)["reset_unknown_outputs"], 2)

    def test_valid_high_in_reset_fails(self):
        log = spoil("rpt_valid low in all 693 samples where it must be low",
                    "rpt_valid not low in 1 of 693 samples where it must be low, first at 249.350 ns")
        log = log.replace("248.980 ns with rpt_valid 1 after 1 beats, low throughout",
                          "248.980 ns with rpt_valid 1 after 1 beats, last high or unknown at core cycle 0")
        result = judge_log(log)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  rpt_valid in reset: rpt_valid not low in 1 of 693", result.stdout)
        self.assertIn("FAIL  core reset: at 248.980 ns", result.stdout)

    def test_short_period_fails(self):
        result = judge_log(spoil("281 periods, 0 shorter than 1.480 ns, shortest 1.480 ns",
                                 "281 periods, 1 shorter than 1.480 ns, shortest 0.740 ns"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  rpt_clk periods", result.stdout)

    def test_short_period_below_own_limit_fails(self):
        # The limit is the check's own, whatever the testbench was built with.
        result = judge_log(spoil("281 periods, 0 shorter than 1.480 ns, shortest 1.480 ns",
                                 "281 periods, 0 shorter than 1.110 ns, shortest 1.110 ns"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  rpt_clk periods", result.stdout)

    def test_glitch_fails(self):
        result = judge_log(spoil("282 high phases, 0 shorter than 0.370 ns, shortest 0.370 ns",
                                 "282 high phases, 1 shorter than 0.370 ns, shortest 0.000 ns"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  rpt_clk high phases", result.stdout)

    def test_unknown_clock_after_start_fails(self):
        result = judge_log(spoil("last unknown at 50.690 ns", "last unknown at 260.000 ns"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  rpt_clk running", result.stdout)

    def test_reset_outside_packet_fails(self):
        result = judge_log(spoil("with rpt_valid 1 after 1 beats", "with rpt_valid 0 after 0 beats"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL  reset in a packet", result.stdout)

    def test_missing_summary_line_fails(self):
        for line in ("rpt_clk 281 low phases", "rpt_valid known in", "rpt_last low in all", "read-back responses",
                     "must be known from", "core reset at 0.000 ns", "reset x: pass"):
            with self.subTest(line=line):
                log = "".join(text for text in GOOD_LOG.splitlines(True) if line not in text)
                self.assertNotEqual(log, GOOD_LOG)
                result = judge_log(log)
                self.assertEqual(result.returncode, 1, result.stdout)
                self.assertIn("FAIL  check_reset_x could not run", result.stdout)

    def test_unparsed_line_fails(self):
        result = judge_log(GOOD_LOG + "reset x: rpt_clk stopped\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("could not run: the log has a line that the check cannot read", result.stdout)

    def test_stitched_chains(self):
        log = spoil("scan_out known in 1198 samples", "scan_out not judged, the chains are stitched")
        result = judge_log(log, options=["--stitched"])
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("note: scan_out not judged", result.stdout)
        for text, options in ((log, []), (GOOD_LOG, ["--stitched"])):
            with self.subTest(options=options):
                result = judge_log(text, options=options)
                self.assertEqual(result.returncode, 1, result.stdout)
                self.assertIn("FAIL  check_reset_x could not run", result.stdout)

    def test_run_without_end_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(folder, "result.txt"), "w") as handle:
                handle.write("exit 127\n")
            with open(os.path.join(folder, "sim.log"), "w") as handle:
                handle.write("")
            result = judge(folder, os.path.join(folder, "figures.json"))
            self.assertEqual(result.returncode, 1)
            self.assertIn("could not run: the simulator did not end the run (exit 127)", result.stdout)


if __name__ == "__main__":
    unittest.main()
