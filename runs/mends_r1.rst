Run mends-r1: the sequence start above point A and the ramp of a running profile
================================================================================

Two faults of the design as planned, found against TS 38.211 and against a
phase-level model of the tracker, and mended in the RTL, the reference model,
the plan and the interface (commits ``f52ed2f`` to ``6fe813e``).

Causes
------

* Sequence start. ``gold_sequence`` loaded x1 and x2 at step 1600 at every
  block, so RE m of every block used c(2m). TS 38.211 (section 7.4.1.7.3)
  counts the index from point A, so a resource that starts ``start_prb`` PRBs
  above it carries r(12 * start_prb / K + m) on its RE m. The per-TRP
  configuration had no field for the start, so every resource off point A was
  descrambled with the wrong bits and its energy spread over the window. The
  new register START (TRP offset 3) holds the start, and a jump unit turns
  N = (24 / K) * start_prb into z^N mod p1 and mod p2 in 16 cycles of the first
  block's store clear.
* Ramp. ``ref_phase``, ``ref_rate`` and ``ref_time`` were written only when a
  profile or a tracker started, so a window added to a running profile was
  derotated at the seed's rate while the tracker moved to the true one. The
  windows turned against each other by the seed error times dt, the
  accumulated first tap lagged the carrier, the rate loop settled off, and
  over a profile of more than about a cycle of turn the sum cancelled. The
  ramp is now re-anchored after every measured occasion at the removed phase
  of that occasion and the tracker's new rate.

Results
-------

The bench run ``start_prb_seed`` holds both cases: 24 occasions at the four
comb sizes with ``start_prb`` 0, 1, 100, 158, 2,176 and 4,095, then two streams
tracked over 30 occasions 20 ms apart at mu 1 with a seed 0.002 cycle per slot
too high, one profile never restarting (occasions 0) and one restarting after
15. Each row is ``signoff run signoff/prs_engine.toml --only design,bench``
with the RTL named.

=====================================  =====================================
RTL                                    run ``start_prb_seed``
=====================================  =====================================
``c9dc4d9``, before the mends          BENCH FAIL at report beat 3 (the
                                       occasion at ``start_prb`` 1)
``0aae991`` with ``rtl/prs_phase.sv``  BENCH FAIL at report beat 89 (the
of ``c9dc4d9`` (ramp as before)        second occasion of the seed part)
``6fe813e``, both mended               BENCH PASS, all 12 runs pass
=====================================  =====================================

Before the two cases were merged into one run (the sign-off bench takes at
most 12), each ran on its own: on ``c9dc4d9`` ``start_prb`` failed at report
beat 3 and ``seed_error`` at beat 19, and on ``f52ed2f`` both passed, in the
simulator with the cell models of ``scripts/cell_models.py``.

The model's figures for the seed part, relative to the first occasion, worst
after the eighth occasion (``tests/test_seed_error.py`` holds 0.1 cycle):

============================================  ======================  ================
stream                                        mended: end / worst     ramp as before
============================================  ======================  ================
occasions 0, 0.0123 cycle per slot, 24 PRBs   +0.014 / 0.051 cycle,   1.16 cycles off,
                                              no slip                 4 slips
occasions 15, 0.0173 cycle per slot, 32 PRBs  -0.012 / 0.043 cycle,   2.09 cycles off,
                                              no slip                 4 slips
============================================  ======================  ================

A sweep of the true rate from 0.0123 to 0.0223 cycle per slot in the model
gave the same mended figures. ``tests/test_start_prb.py`` finds every
occasion of the start part within 0.011 tap of its path; with the engine side
descrambling from c(0) it reports 29.2 taps off at ``start_prb`` 1.

Expected reports of the other cases, regenerated from the mended model with
their inputs unchanged: ``fullscale`` moved 4 beats (the fourth occasion of a
profile that never restarts, phase 1 to 2 LSB and residual -2), and
``readback`` 18 beats (START now reads back). Sign-off's ``lock, design,
bench, coverage, mutants`` on ``6fe813e``'s tree: coverage 99.5% of lines and
99.1% of branches, mutants 29 of 30 (96.7%) with the FIFO clock bench and 28
of 30 (93.3%) by the design's own bench, control 20 of 20; the survivor is
the known ``rtl/phase_tracker.sv:43``.

Synthesis at 666 ps: +4,070 cells, +363 registers (192 for START, 24 for the
occasion's copy, 79 in the jump unit, 68 in the x2 window stage) and
+505.5 um2 (1.8%). The window stage keeps the jumped load within 11 and 8
cells before repair, where one stage took 15.

The x2 window stage makes the ingress front pipeline six stages long. The
cycle model ``model/r4_sweep.py`` now takes six, and
``tests/test_ingress_trace.py`` compares its store reads with the RTL's, cycle
by cycle, for 16 block pairs; five or seven stages fail it. The old plan's
single trace (172 PRBs, K = 12) matched five, six and seven stages alike.

Not covered
-----------

* The model takes one CONTROL value for a whole occasion, while the phase
  unit takes ``mu`` and ``beta_shift`` at each request. No case changes
  CONTROL with an occasion in flight.
* The bench holds no stream with occasions 1 or 4 in the seed part: with a
  new profile at every occasion the ramp's rule makes no difference, and
  occasions 4 passed with the old rule too (0.025 cycle in the model). The
  program had no room for them.
* ``start_prb`` above 2,176 is outside the specification; the bench tries
  4,095 only, which the jump follows exactly.
