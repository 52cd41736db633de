Run release-1: the release run of release 1.0
=============================================

``signoff run signoff/prs_engine.toml --release`` (``make signoff-run
RELEASE=1``) ran in the clean clone of signoff-r4, on the same layout and
GDS, after the clone was brought to commit 36be2f5, whose only changes to
cb92886 are documents, run records with signoff-r4's figures in
``runs/signoff.csv``, a comment in the Makefile and the tools' notes; no build
input changed, and nothing was rebuilt. The release bars compare the run's
figures with that record and let no item stay open. It took 76 min at
``-j 10``.

::

    PASS  lock, size, design, structure, bench, placement, coverage, crossings,
          grid, lvs, electrical, parasitics, slack, corners, power, macros,
          equiv, rtl, exceptions, constrained, clocks, sdc, mutants, drc,
          gatesim, ir, routing, goals, record
    N/A   rebuilt, frozen, antenna, levels, faults
    PASS  record       22 of 22 items passed
    SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that signoff-r4 passed passed again with the same figures, the RTL simulation's run time aside: setup
at SS +35.1 ps, hold at FF +7.6 ps, IR drop VDD 2.66% and VSS 2.03%, 0 DRC
violations, bench, gatesim 22 of 22, mutants 28 of 30 with 20 of 20 in control
logic, and the goals. The record check compared 22 figures with
``runs/signoff.csv`` and passed all of them.

Not run or not judged: the same as in signoff-r4. DRC runs on 107 of the
die's 532 windows and leaves out the markers of 14 rules that stock blocks
break too, the SRAMs are black boxes in DRC and LVS, and figures resting on
their typical-only views are estimates. The project's own steps were not run
again; they passed in signoff-r4 on the same build.
