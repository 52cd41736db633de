import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ingress_trace  # noqa: E402

THREADS = os.environ.get("THREADS", "2")


@pytest.fixture(scope="module")
def pairs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("ingress_trace")
    count = ingress_trace.stimulus(ingress_trace.CASES, str(folder))
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "--top-module", "ingress_trace_tb", "-j", THREADS, "--Mdir", str(folder / "obj"),
         "-o", "bench", *ingress_trace.BENCH_FILES],
        cwd=ROOT, capture_output=True, text=True)
    assert build.returncode == 0, f"the bench does not build:\n{build.stdout[-2000:]}{build.stderr[-2000:]}"
    trace = folder / "trace.txt"
    run = subprocess.run([str(folder / "obj" / "bench"), f"+beats={folder / 'beats.hex'}",
                          f"+settings={folder / 'settings.hex'}", f"+count={count}", f"+trace={trace}"],
                         cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout[-2000:] + run.stderr[-2000:]
    assert f"ingress trace: {count} beats in" in run.stdout
    assert ", 0 header errors" in run.stdout
    return ingress_trace.read_trace(str(trace))


def test_reads_follow_the_model(pairs):
    assert ingress_trace.compare(ingress_trace.CASES, pairs) == []


@pytest.mark.parametrize("stages", [5, 7])
def test_wrong_front_pipeline_is_seen(pairs, monkeypatch, stages):
    monkeypatch.setattr(ingress_trace.r4_sweep, "FRONT_STAGES", stages)
    problems = ingress_trace.compare(ingress_trace.CASES, pairs)
    assert any(line.startswith("n_prb 176 K 12 offsets 0 then 4: read cycle") for line in problems), problems
