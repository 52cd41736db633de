CI from a clean clone
=====================

``bash .ci/run`` ran twice in a fresh clone with a new, empty build folder, an
empty HOME, no standard input and CI=true, on the 15-core machine while other
work ran beside it. It calls ``make ci``, which runs six steps one after the
other, each also when one before it failed.

.. list-table::
   :header-rows: 1

   * - step
     - clone of e4fed30 (LANES = 4)
     - clone of f0134e8 (LANES = 2)
   * - ci-tests (pytest, 20 tests)
     - passed
     - passed
   * - ci-bench (lock, design, bench, mutants)
     - failed
     - failed
   * - ci-flow (synthesis to placement, trial route, gate)
     - passed, 26 checks
     - passed, 26 checks
   * - ci-early (early sign-off on the placed DEF)
     - SIGNOFF PARTIAL
     - SIGNOFF PARTIAL
   * - ci-equivalence
     - EQUIVALENT
     - EQUIVALENT
   * - ci-floorplan
     - 59 passed
     - 59 passed
   * - wall time
     - 12 min 6 s
     - 10 min 9 s

Both ended with ``ci: 5 passed, 1 failed`` and a non-zero exit. A third clone,
of d2deb0d and with HOME set to an empty string, gave the same in 9 min 6 s. The bench run
``test=short_reset`` fails at both commits::

    BENCH FAIL: report beat 4 is 2000000000000001 last 0, expected 200000000000004c last 0 (test=short_reset, 351.130 ns)

so the mutants check stopped at its first run without a mutant and took only
80 to 92 s. The times above therefore leave out a full mutant run. The
project's other mutant runs took 423 to 651 s each, so a passing bench should
bring the whole CI to about 17 to 21 minutes, within the 30 minutes aimed at.
Early sign-off takes about 6 minutes of it, the flow 2.5.

The placed design of the second clone is the same as lanes-2: core_clk +44.3
ps, half_clk +125.5 ps, rpt_clk +319.9 ps and fe_clk +1985.8 ps of setup slack
at SS, 13.2% SLVT, 95,792 placed instances without macros, and +8.5 ps on the
trial route.

After the reset-width fix (910ef5c), a clone of 9d433ff ran the same way, with
the machine's environment less HOME, and passed every step::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 401 s
    PASS  sdc          21 of 21 items passed, 388 s   (early, on the placed DEF)
    Verdict: EQUIVALENT (exit 0)
    ci: 6 passed, 0 failed

It took 16 min 40 s, with the scan and clock-tree work of other runs beside it
on the machine. The lock check reads N/A in a clone that has no locked
specification beside it; CI has one.

Since the flow routes in CI, a clone runs it through detailed routing, the
ECO stage and the GDS, gates the routed stage, and proves the routed netlist
equal to the RTL. Two clones ran with the machine's environment less HOME,
each beside a whole sign-off run:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - time
   * - ci-2
     - 37ddc7a
     - ``ci: 6 passed, 0 failed``
     - 25 min 14 s
   * - ci-3
     - 152040c
     - ``ci: 6 passed, 0 failed``
     - 25 min 56 s

From ci-3::

    PASS  bench        15 of 15 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 449 s
    PASS  setup max_delay: WNS -9.5 ps, TNS -17.6 ps, 2 failing endpoints at the slow corner, listed as pending: ...
    42 passed, 0 failed                                  (routed stage gate)
    PASS  sdc          21 of 21 items passed, 429 s     (early, on the placed DEF)
    Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 559040 in the candidate
    65 passed, 0 failed                                  (floorplan and scan check)

Its routed DEF has the same checksum as that of run final-1, so CI rebuilds
the layout that sign-off judged. Mutants took 449 s of the time; the flow to
GDS about 9 minutes.
