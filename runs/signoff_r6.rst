Run signoff-r6: record run of release 1.2
=========================================

``make signoff RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` from a clean clone of
commit ``9b5a229`` with the lock beside it and an empty build folder, on
this machine. The base with spare cells was built to GDS and the sign-off
run recorded its figures in ``runs/signoff.csv``; the project's steps ran
beside it.

Verdict::

  PASS  lock         3 of 3 items passed
  SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  N/A   record       20 figures were written to runs/signoff.csv, not compared

The project's steps: checks, ir-estimate, equivalence-routed and handoff
passed. breakdown and scan-shift failed on counting the spares::

  FAIL  breakdown could not run: the count differs from the ECO stage
        summary: placed 100204 against the stage's 98260, ...
  scan shift: cannot prepare: the netlist has 17352 scan flops and the
        chains 17152

Both scripts counted the 1,944 spare cells (200 of them flops) as logic.
Commit ``dffe6b3`` leaves them out, as the layout's report and the chain
check already did, and the two steps were run again in the same clone on the
same build (``make breakdown scan-shift`` at ``dffe6b3``, which changes no
input of the layout). Both passed there::

  PASS  breakdown: build/flow/reports/breakdown.txt
  scan shift: pass, 16 chains, 17152 flops, 2144 clocks

The breakdown's own table counts the spares as a class of their own (100,204
placed without macros and fill, spares included).

Figures from ``report.json`` and the project's checks of this run:

=========================================  ====================  ===========
figure                                     release 1.2 (r6)      1.1 (r5)
=========================================  ====================  ===========
setup, functional, SS / TT / FF            +40.1 / +147.7 /      +37.1 ps
                                           +188.7 ps             at SS
hold, functional, SS / TT / FF             +25.5 / +14.6 /       +9.6 ps
                                           +9.2 ps               at FF
hold, shift, SS / TT / FF                  +10.4 / +9.8 /
                                           +9.2 ps
setup, shift, SS                           +4,451 ps             +4,478 ps
placed instances (no macros, no spares)    98,260                98,375
spare cells                                1,944 in 100          none
                                           islands, 273.6 um2
SLVT share                                 7.0% (6,273 of        6.7%
                                           89,371)
flops behind clock gates                   98.1%                 98.1%
full-load cell power, TT (estimate)        26.850 mW             26.91 mW
idle power over full load (estimate)       6.1% (1.632 mW)       5.5%
spare cells' leakage (estimate)            0.0024 mW
IR drop, worst rail (estimate)             2.62% (18.3 mV)       2.62%
M7 / M6 strap tracks                       28.1% / 17.9%         the same
routed equivalence                         EQUIVALENT            EQUIVALENT
scan shift of the routed netlist           16 chains of 1,072    the same
                                           pass (at dffe6b3)
=========================================  ====================  ===========

The trial's steps (its timing report, sign-off and routed behaviour run)
followed in the same make; they had not finished when this record was
written. The trial's figures are in run eco-trial-r1. The release run
(``make signoff-run RELEASE=1`` on this layout) has not been made.
