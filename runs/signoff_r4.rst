Run signoff-r4: the closing run from a clean checkout
=====================================================

A clean clone of commit cb92886, with ``build/`` as an empty folder and an
empty HOME, ran ``make signoff RECORD=1 RELEASE=1 RUN=signoff-r4 THREADS=8``.
The flow rebuilt everything from synthesis to GDS in about 13 minutes, and the
project's checks, the IR estimate, the shift simulation, routed equivalence
and the hand-off views then passed beside the sign-off step. That step
stopped at once, since the sign-off command refuses ``--record`` and
``--release`` in one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff-run RECORD=1`` was run again by itself in the same clone on
the same layout (85 min at ``-j 10``), and the release run followed it (run
release-1). The Makefile now says that the two go in runs of their own. Two
earlier starts of this run were stopped in the ECO stage, and are the reason
for commit 920006e: a group's slack guard in the ECO stopped on rpt_clk losing
1.4 of 330.7 ps, and the scan enable tree, which case analysis held at a
constant with no slew, had read 350 ps at SS in sign-off on build ``h_eco2``.

Verdict
-------

::

    PASS  lock, size, design, structure, bench, placement, coverage, crossings,
          grid, lvs, equiv, electrical, parasitics, slack, corners, power,
          macros, rtl, mutants, drc, gatesim, exceptions, constrained, clocks,
          sdc, ir, routing, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record
    PASS  ir     drop/VDD 2.6594 % (at most 3), 18.6 mV at _105998_ (268.704, 94.77)
                 drop/VSS 2.028 % (at most 3), 14.2 mV at clkbuf_leaf_58__018759_ (205.2, 98.28)
    PASS  goals  bench_transform_cycles 26728 (at most 27000); die_area_um2 51460
                 (at most 51460); die_aspect 1.5 (1.49 to 1.51)
    SIGNOFF PASS prs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - +35.1 ps, ``u_ifft.lanes[1].point_q[18]`` to ``u_lane.cos_imag_low[24]``
     - +13.8 ps, ``u_store.desc[104]`` to ``u_ingress.u_parser.cmd[10]/SI``
   * - func TT
     - +169.8 ps, ``scan_in[14]`` to ``u_profile.u_divider.remainder[34]/SI``
     - +11.7 ps, the same as at SS
   * - func FF
     - +210.9 ps, the same as at TT
     - +7.6 ps, ``u_store.bank[1].wdata[70]`` to the bank's ``wd_in[70]``
   * - shift SS
     - +4,467.3 ps, ``scan_lockup_0_1`` to ``u_phase.u_tracker.rate_reg[18][7]/SI``
     - +13.8 ps, the same as in func
   * - shift TT
     - +4,554.3 ps, the same
     - +11.5 ps, ``ing_valid`` to ``clockgate$_993/ENA``
   * - shift FF
     - +4,602.7 ps, the same
     - +7.6 ps, the same as in func

Recovery and removal at ``rpt_valid``'s clear, from the report link's reset
synchronizer, are +511.4 and +101.2 ps at SS.

Project steps of the same clone
-------------------------------

::

    passed checks              reset-x on the RTL, synthesized and routed netlists (20, 20 and
                               19 items); gated flops 98.1%; SLVT 15.2%; starting utilization
                               57.9%; M7 28.1%, M6 17.9%; no M8/M9 shape; idle power 5.9%
    passed ir-estimate         VDD 2.26%, VSS 1.98% with the requirements' macro power
    passed scan-shift          16 chains of 1,072 flops
    passed equivalence-routed  EQUIVALENT
    passed handoff             LEF check 5 of 5; model within 5 ps better and 25 ps worse
                               in every judged port group
    failed signoff-run         (refused flags, rerun alone as above)

Idle power: 1.395 mW over 23.460 mW, 5.9%, between the workload's full-load
window (2,542 to 20,360 ns) and its idle gap (108,007 to 112,077 ns), on the
routed netlist with extracted wires at TT. It is an estimate, since the SRAM
models are typical only.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-r3 (final-1)
     - signoff-r4
   * - verdict
     - SIGNOFF FAIL (gatesim time-out; open ir, slack, goals)
     - SIGNOFF PASS
   * - functional setup at SS
     - -12.1 ps (two scan inputs)
     - +35.1 ps
   * - hold, worst of both modes
     - +0.1 ps (shift TT)
     - +7.6 ps (FF)
   * - IR drop VDD / VSS
     - 3.63% / 3.04% at the FIFO
     - 2.66% / 2.03%
   * - placed instances without macros, fill excluded
     - 102,663
     - 103,496
   * - SLVT share
     - 19.9%
     - 15.2%
   * - M7 / M6 strap shares
     - 27.1% / 17.9%
     - 28.1% / 17.9%
   * - idle over full-load power (estimate)
     - 6.8%
     - 5.9%
   * - synthesized cells
     - 79,394
     - 79,942

Not run or not judged: the DRC deck ran on 107 of the die's 532 windows, as
sign-off draws them, and 469,309 markers in 14 rules that stock blocks break
too are not judged. The SRAMs are black boxes in DRC and LVS. The reset
ports' row of the timing model's comparison is shown and not judged.
