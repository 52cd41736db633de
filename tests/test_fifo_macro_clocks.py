#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = os.environ.get("THREADS", "2")
BENCH = ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv",
         "tb/macros/fakeregfile_64x64.sv", "tb/prs_engine_tb.sv", "tests/fifo_macro_clocks.sv"]

# Enables of the two macro ports, as the FIFO drives them.
READ_ENABLE = "assign ram_read = read_issue & ~scan_en;"
WRITE_ENABLE = "assign ram_write = beat_q & ~scan_en;"


def run_bench(folder, replace=None):
    """Build the bench with the clock check, with one line of the FIFO replaced, and run its shortest case."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    if replace:
        old, new = replace
        fifo = os.path.join(ROOT, "rtl", "prs_fifo.sv")
        with open(fifo) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise ValueError(f"rtl/prs_fifo.sv does not hold {old!r} once")
        changed = os.path.join(folder, "prs_fifo.sv")
        with open(changed, "w") as handle:
            handle.write(text.replace(old, new))
        files[files.index(fifo)] = changed
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "prs_engine_tb",
         "-j", THREADS, "--Mdir", os.path.join(folder, "obj"), "-o", "bench", *files,
         *(os.path.join(ROOT, name) for name in BENCH)],
        cwd=ROOT, capture_output=True, text=True)
    if build.returncode:
        raise RuntimeError(f"the bench does not build:\n{build.stdout[-2000:]}{build.stderr[-2000:]}")
    return subprocess.run([os.path.join(folder, "obj", "bench"), "+test=short_reset", "+period_ns=0.74"],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def last_line(result):
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    return lines[-1] if lines else ""


class FifoMacroClocks(unittest.TestCase):
    def test_design_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_bench(folder)
            self.assertEqual(result.returncode, 0, result.stdout[-2000:])
            self.assertEqual(last_line(result), "BENCH PASS")
            self.assertNotIn("FIFO macro", result.stdout)

    def test_read_clock_always_on_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_bench(folder, (READ_ENABLE, "assign ram_read = 1'b1;"))
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("FIFO macro read port: 1 rclk edge(s) while raddr_in went from", result.stdout)

    def test_write_clock_always_on_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_bench(folder, (WRITE_ENABLE, "assign ram_write = 1'b1;"))
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("FIFO macro write port: 1 wclk edge(s) while waddr_in went from", result.stdout)


if __name__ == "__main__":
    unittest.main()
