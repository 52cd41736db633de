Run signoff-r7: record run of release 1.2, and the release run release-1.2
==========================================================================

``make signoff RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` from a clean clone of
commit ``36d137e`` with the lock beside it and an empty build folder, on this
machine. The base with spare cells was built to GDS, the sign-off run recorded
its figures in ``runs/signoff.csv``, the project's steps ran beside it, and
the metal-only trial was routed, timed, signed off and run after it (run
eco-trial-r1). The release run followed on the same layout in the same
clone: ``make signoff-run RELEASE=1 SIGNOFF_JOBS=7``, after the record run's
sign-off folder had been copied aside.

The base's ``final.def`` has the same SHA-256 as that of run signoff-r6
(commit ``9b5a229``), since nothing that the base reads changed between the
two commits. The sign-off run recorded the same 20 figures as signoff-r6, so
``runs/signoff.csv`` is unchanged.

Record run
----------

Verdict, from ``build/signoff_full.log``::

  PASS  lock         3 of 3 items passed
  SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  N/A   record       20 figures were written to runs/signoff.csv, not compared

Every group passed: size, design, structure, bench, coverage, placement,
crossings, grid, equiv, electrical, parasitics, slack, corners, lvs, rtl,
exceptions, constrained, clocks, sdc, macros, power, routing, ir, drc,
mutants, gatesim and goals. The DRC deck ran on 107 of the die's 532 windows
with 0 violations.

The project's steps, each with its log in ``build/flow/signoff_steps/``::

  passed checks
  passed breakdown
  passed ir-estimate
  passed scan-shift
  passed equivalence-routed
  passed handoff
  passed signoff-run
  passed eco-trial-timing
  failed eco-trial-signoff
  passed eco-trial-test-routed

The trial's sign-off (``eco-trial-signoff``) failed because it did not run:
the kernel's out-of-memory killer stopped its sign-off process nine minutes
in, when the release run had been started beside it (two sign-off runs of
about 12 GB each, with their timing sessions, on this 47 GB machine). It had
passed design, placement, bench, grid and coverage by then. It was run again
alone in the same clone after the release run, with ``make
eco-trial-signoff SIGNOFF_JOBS=8`` (run eco-trial-r1 has its verdict). The
Makefile and the README now say to start the release run only after ``make
signoff`` has ended.

Release run
-----------

``make signoff-run RELEASE=1 SIGNOFF_JOBS=7`` in the same clone, 92 minutes
(``build/signoff_full.log``)::

  PASS  lock         3 of 3 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Every group of the record run passed again under the release bars, and the
record check found all 22 figures equal to ``runs/signoff.csv``.

Figures
-------

From ``report.json`` of the record run and the project's checks of this run.
Release 1.1's column is run signoff-r5:

=========================================  ====================  ===========
figure                                     release 1.2 (r7)      1.1 (r5)
=========================================  ====================  ===========
setup, functional, SS / TT / FF            +40.1 / +147.7 /      +37.1 ps
                                           +188.7 ps             at SS
hold, functional, SS / TT / FF             +25.5 / +14.6 /       +9.6 ps
                                           +9.2 ps               at FF
hold, shift, SS / TT / FF                  +10.4 / +9.8 /
                                           +9.2 ps
setup, shift, SS                           +4,451 ps             +4,478 ps
placed instances (no macros, no spares)    98,260                98,375
hold buffers                               2,742                 2,641
spare cells                                1,944 in 100          none
                                           islands (all
                                           complete), 273.6 um2
SLVT share                                 7.0% (6,273 of        6.7%
                                           89,371)
flops behind clock gates                   98.1%                 98.1%
full-load cell power, TT (estimate)        26.850 mW             26.91 mW
idle power over full load (estimate)       6.1% (1.632 mW)       5.5%
spare cells' leakage (estimate)            0.0024 mW             none
IR drop, worst rail (estimate)             2.62% (18.3 mV)       2.62%
M7 / M6 strap tracks                       28.1% / 17.9%         the same
routed equivalence                         EQUIVALENT            EQUIVALENT
scan shift of the routed netlist           16 chains of 1,072    the same
                                           pass
=========================================  ====================  ===========

The spare check (``make checks``) found every unit's poorest cell within
40 um of at least three complete islands, with the free cells there covering
the unit's likely change of 20 gates and 2 flops; the breakdown counts the
spares as a class of their own (100,204 placed without macros and fill,
spares included).

The hand-off step wrote its views from this build; its manifest named commit
``36d137e`` and run ``local``, since ``RUN`` was not set on the make line.
``make handoff RUN=signoff-r7 THREADS=4`` was run again on the same build
after the record run's sign-off: the LEF, netlist and the three timing models
came out byte for byte the same, and the constraints and the model
comparison differ only in the run's name in their comments. The model
comparison passed for every judged port group (``doc/integration.rst``,
section "Timing models", has its table).

``make picture`` in the clone drew the three pictures of ``doc/images``
byte for byte as committed from run signoff-r6, and ``make check-chains`` on
the routed DEF passed 13 of 13 (16 chains of 1,072, the 200 spare flops and
100 spare clock gates off the chains and tied).
