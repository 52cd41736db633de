Run signoff-r5: release 1.1 from a clean checkout
=================================================

A clean clone of commit 86fc48a, with ``build/`` an empty folder, an empty
HOME and the lock beside the clone, ran ``make signoff RECORD=1 RUN=signoff-r5
THREADS=8``. It rebuilt everything from synthesis to GDS in about 26 minutes,
then ran the sign-off step (``-j 10``) beside the project's steps. The whole
run took 93 minutes, and all 7 steps passed::

    signoff: 7 passed, 0 failed

The sign-off step wrote 20 figures to ``runs/signoff.csv``. The release run
on the same layout followed in the same clone (run release-1.1).

Verdict
-------

::

    PASS  lock, size, design, structure, bench, placement, crossings, coverage,
          grid, lvs, equiv, power, electrical, parasitics, slack, corners,
          macros, exceptions, constrained, clocks, sdc, rtl, ir, mutants, drc,
          gatesim, routing, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    PASS  ir     VDD 2.62 %, VSS 2.06 % (at most 3), at the 110 and 112 strap ends
    PASS  drc    3 of 3; 107 of 532 windows, 463,984 markers in 15 stock rules not judged
    PASS  mutants  29 of 30 with the second bench build; 93.3% by the design's own bench
    SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

While the run was going, the IR check's ``VDD.log`` once read 9.63% with the
north strap ends carrying no current. The check's final log reads 2.62%, and
its own script, run again by hand on the same database, once with its own
command line, gave 2.62% both times. We did not find what wrote the first figure.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - +37.1 ps, ``u_profile.u_multiply.b0[9]`` to ``high0[17]``
     - +20.6 ps, in the descrambler
   * - func TT
     - +145.9 ps
     - +14.3 ps, ``u_ifft.lanes[0].angle[0]`` to the twiddle
   * - func FF
     - +185.9 ps
     - +9.6 ps, ``u_store.bank[3].wdata[62]`` to the bank's input
   * - shift SS
     - +4,478.5 ps
     - +18.7 ps
   * - shift TT
     - +4,563.7 ps
     - +13.4 ps
   * - shift FF
     - +4,610.8 ps
     - +9.6 ps, the same as in func

Against signoff-r4: setup at SS +35.1 to +37.1 ps, hold at FF +7.6 to
+9.6 ps, cell area 14,501.6 to 14,085 um2, wire 959,913 to 958,004 um, and
sign-off's power with the macros' stated power 96.6 to 95.3 mW
(``runs/signoff.csv``).

Project steps
-------------

* ``make checks``: 8 of 8 (reset runs of the RTL, the synthesized and the
  routed netlist with no unknown control output; 98.1% of flops gated; SLVT
  6.7%; straps 28.1% of M7 and 17.9% of M6; no M8 or M9 shape; idle power
  1.49 mW over 26.91 mW, 5.5%).
* ``make breakdown``: 98,375 placed instances, 2,641 hold buffers, full-load
  power 26.91 mW (``runs/release_1_1.rst``).
* ``make ir-estimate``: VDD 2.28%, VSS 1.98%.
* ``make scan-shift``: 16 chains of 1,072 flops, 2,144 shift clocks, pass, on
  the routed netlist.
* ``make equivalence-routed``: EQUIVALENT.
* ``make handoff``: every view written, LEF check passed, the model's six
  judged port groups within their bounds (report link 19 to 21 ps
  pessimistic), the reset ports shown and not judged.

Not judged: DRC on 425 of the 532 windows, the SRAMs' layout (black boxes in
DRC and LVS), and every power, IR and macro-path figure beyond the SRAMs'
typical-only views, which are estimates.
