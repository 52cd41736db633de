Run signoff-1500-r3: record run of release 1.4, 1.5 GHz grade
==============================================================

``make signoff GRADE=1500 RECORD=1 THREADS=8 SIGNOFF_JOBS=12
RUN=signoff-1500-r3`` from a clean clone of commit ``e8c070c`` with the lock
beside it and an empty build folder. The clone was pulled to ``b5049f1``
during the flow, before the sign-off step; that commit takes the grade's two
clock slew rows out of ``tb/pending`` and changes nothing that the flow reads.
The layout holds the clock tree's leaf drive (run leaf-drive-r1) and is the
same as that run's: ``5_cts.odb`` and ``6_route.odb`` are equal, and
``final.def`` has the SHA-256 ``7d2998e5f48ef7ff...`` in both builds. The
sign-off run took about 64 minutes at -j 12, beside the project's steps.

Verdict, from ``build/signoff_full_1500.log``::

  PASS  clocks       16 of 16 items passed, 2345 s
  PASS  drc          3 of 3 items passed, 2717 s
  SIGNOFF PASS prs_engine_1500: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Every group passed: lock, size, structure, design, bench, placement,
coverage, crossings, grid, lvs, electrical, parasitics, corners, slack,
equiv, power, exceptions, constrained, clocks, sdc, macros, rtl, drc,
routing, mutants, ir, gatesim and goals. The clock slew at TT, which failed
run signoff-1500-r2 at 60.993 ps, reads 48.039 ps at most
(``u_phase.phase_held[30]``, behind a synthesized clock gate), with 0 of
17,516 pins over 60 ps in either mode. The project's steps passed 8 of 8
(``checks``, ``breakdown``, ``ir-estimate``, ``timing-table``,
``scan-shift``, ``equivalence-routed``, ``handoff`` and the sign-off run),
with ``check-cells`` reporting the starting utilization of 59.04% as waived.

In the same clone ``make gds GRADE=1350 THREADS=7`` at ``e8c070c`` rebuilt
the 1.35 GHz grade from scratch beside this run: the leaf drive raised no
buffer, and ``7_eco.odb`` and ``final.def`` (``c00fba253a4d5233...``) are
those of run signoff-r8.

Figures
-------

=========================================  ====================  ====================
figure                                     this run              signoff-1500-r2
                                                                 (not signed off)
=========================================  ====================  ====================
setup, functional, SS / TT / FF            +38.0 / +119.9 /      +36.9 / +121.9 /
                                           +157.0 ps             +162.3 ps
hold, functional, SS / TT / FF             +25.9 / +14.5 /       +26.0 / +15.0 /
                                           +9.7 ps               +9.9 ps
hold, shift, SS / TT / FF                  +23.5 / +14.5 /       +21.4 / +13.8 /
                                           +9.7 ps               +9.9 ps
clock pin slew at TT, worst                48.0 ps               61.0 ps
placed instances (no macros, no spares)    104,524               104,223
hold buffers                               4,252                 4,212
cell area (sign-off)                       15,030 um2            14,988 um2
SLVT share                                 17.50%                15.96%
synthesized cells (sign-off)               84,185                84,185
full-load cell power, TT (estimate)        29.53 mW              29.37 mW
idle power over full load (estimate)       5.6% (1.648 mW)       5.51% (1.618 mW)
IR drop, VDD / VSS (estimate)              2.765% / 2.123%       2.759% / 2.118%
flow's IR estimate, VDD / VSS              2.33% / 1.98%         (not quoted)
flops behind clock gates                   98.1%                 98.09%
scan chains                                16, 17,514 flops,     pass
                                           0 wrong bits
spare cells, worst reach                   1,953 in 100          (not quoted)
                                           islands, 19.3 um
=========================================  ====================  ====================

The worst setup path at SS starts at ``scan_in[1]`` and ends at a tracker
register's scan input (+38.0 ps); among register-to-register paths the
worst ends in the ingress parser (+40.9 ps, ``make timing-table``). Routed
equivalence with the RTL: EQUIVALENT. The hand-off comparison passed every
judged group (``handoff/model_comparison.txt``). Sign-off's figures are written to ``runs/signoff.csv`` under
``prs_engine_1500`` and replace release 1.3's.

Release run release-1.4-1500
----------------------------

``make signoff-run GRADE=1500 RELEASE=1 THREADS=8 SIGNOFF_JOBS=12`` in the
same clone at ``ce60b92`` (which holds this run's figures in
``runs/signoff.csv``), on the same layout, after the 1.35 GHz grade's release
run had ended, with the lock beside the clone (about 47 minutes at -j 12)::

  PASS  lock         3 of 3 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS prs_engine_1500: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Its figures equal this run's: setup +38.0 ps at SS, hold +9.7 ps at FF,
clock pin slew 48.0 ps at TT, IR drop 2.765% (estimate).
