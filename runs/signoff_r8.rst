Run signoff-r8: record run of release 1.4, 1.35 GHz grade
=========================================================

``make signoff GRADE=1350 RECORD=1 THREADS=8 SIGNOFF_JOBS=10 RUN=signoff-r8``
from a clean clone of commit ``6614157`` with the lock beside it and an empty
build folder. The layout is new: the RTL holds the mended sequence start and
reference ramp (run mends-r1), and placement repairs setup a second time on
the legal placement (run relayout-r1). The sign-off run took 56 minutes at
-j 10, beside the end of the other grade's flow for its first minutes.

Verdict, from ``build/signoff_full.log``::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Every group passed: size, structure, design, bench, placement, coverage,
crossings, grid, lvs, electrical, parasitics, corners, slack, equiv, power,
exceptions, constrained, clocks, sdc, macros, rtl, drc, routing, mutants, ir,
gatesim and goals. The project's steps passed 8 of 8 (``checks``,
``breakdown``, ``ir-estimate``, ``timing-table``, ``scan-shift``,
``equivalence-routed``, ``handoff`` and the sign-off run). The gate-level
runs of the new case ``start_prb_seed`` passed on both netlists from all
four starts.

Figures
-------

=========================================  ====================  ==============
figure                                     1.4 (this run)        1.2 (r7)
=========================================  ====================  ==============
setup, functional, SS / TT / FF            +49.7 / +159.6 /      +40.1 ps at SS
                                           +202.0 ps
hold, functional, SS / TT / FF             +26.4 / +15.2 /       +9.2 ps at FF
                                           +9.7 ps
hold, shift, SS / TT / FF                  +11.5 / +9.7 /        +9.2 ps at FF
                                           +9.7 ps
placed instances (no macros, no spares)    100,797               98,260
hold buffers                               2,906                 2,742
cell area (sign-off)                       14,772 um2            14,308 um2
SLVT share                                 10.04%                7.0%
synthesized cells (sign-off)               82,681                79,942
full-load cell power, TT (estimate)        27.31 mW              26.85 mW
idle power over full load (estimate)       5.84% (1.596 mW)      6.1%
IR drop, VDD / VSS (estimate)              2.665% / 2.046%       2.62% / 2.01%
flow's IR estimate, VSS                    1.98%                 1.98%
flops behind clock gates                   98.09%                98.1%
scan chains                                16 of 1,094 and       16 of 1,072
                                           1,095 (17,514)        and 1,073
coverage, lines / branches                 99.5% / 99.1%         (not quoted)
mutants caught                             29 of 30; control     29 of 30
                                           20 of 20
spare cells, worst reach                   1,946 in 100          1,944 in 100
                                           islands, 19.3 um      islands
=========================================  ====================  ==============

The worst setup path runs inside lane 1 of the IFFT, from ``point_q[20]``
to ``cos_imag_low[23]`` (+49.7 ps); ``make timing-table`` found no endpoint
under +30 ps on the routed database. The hand-off comparison passed every
judged group under the rule with and without the block's reconvergence
credit: the report link reads 25.0 to 26.3 ps worse in the model than in the
block and 0.5 to 1.8 ps worse than the block without the credit. Routed
equivalence with the RTL: EQUIVALENT. Shift simulation: 16 chains, 17,514
flops, 0 wrong bits.

Commit ``ea2b9e2`` builds the same layout: its port re-buffering and the
cell check's waiver change nothing for this grade, and in the clone of this
run ``make gds`` at ``ea2b9e2`` rebuilt placement and the clock tree
byte for byte, so the later stages stood (``final.def`` SHA-256
``c00fba253a4d5233...``).

Release run release-1.4
-----------------------

``make signoff-run GRADE=1350 RELEASE=1 THREADS=8 SIGNOFF_JOBS=12`` in the
clone of run signoff-1500-r3, whose ``make gds GRADE=1350`` at ``e8c070c``
had rebuilt this layout (the same ``final.def``), after that run had ended,
with the lock beside the clone (about 62 minutes at -j 12)::

  PASS  lock         3 of 3 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Its figures equal this run's: setup +49.7 ps at SS, hold +9.7 ps at FF,
clock pin slew 36.8 ps at TT, IR drop 2.665% (estimate).

Not run
-------

The metal-only trial was not run on this layout, since its change files name
cells of the 1.2 and 1.3 netlists.
