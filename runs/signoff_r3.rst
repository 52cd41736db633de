Run signoff-r3: whole sign-off run on the layout of final-1
===========================================================

``signoff run signoff/prs_engine.toml -j 10 --record`` on the layout of run
final-1 (RTL of 3277db4), which the flow at 152040c rebuilds exactly. It ran
whole, both modes at SS, TT and FF, in 78 minutes, beside the clean-clone CI
run ci-3. It wrote ``runs/signoff.csv``.

Verdict
-------

::

    PASS  lock, size, design, structure, bench, placement, coverage, crossings,
          grid, equiv, lvs, electrical, parasitics, corners, power, exceptions,
          constrained, clocks, sdc, routing, macros, rtl, mutants, drc
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.012056 ns, scan_in[1] to
          u_clocks.u_core_port_fe_sync.stage1_q$_DFF_P_/SI; 2 of 37072 endpoints
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.6319 % (at most 3), 25.4 mV at u_fifo.u_ram.u_macro
          fail drop/VSS: 3.035 % (at most 3), 21.2 mV at u_fifo.u_ram.u_macro
    FAIL  gatesim      21 of 22 items passed
          fail final/test=streams: fails from seed1, seed2, seed3, ones:
          no verdict after 20 minutes
    OPEN  goals        0 of 1 items passed
          fail bench_transform_cycles: 26728 (at most 13500)
    SIGNOFF FAIL prs_engine (not signed off): 24 passed; failed: gatesim;
          open: ir, slack, goals

    drc   note: the deck ran on 107 of the die's 532 windows
          note: 335154 markers lie in 13 rules that stock blocks break too
    figures: synth_cells=79394 die_area_um2=51460 core_area_um2=49478
          cell_area_um2=14348 wire_length_um=9.4786e+05 power_mw=98.145
          period_ns=0.74 setup_slack_ns=-0.012056 hold_slack_ns=6.4e-05

Worst slack by mode and corner, from the timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - SS
     - -0.0121 (scan_in[1], listed)
     - 0.0231
   * - func
     - TT
     - 0.0828
     - 0.0142
   * - func
     - FF
     - 0.1331
     - 0.0080
   * - shift
     - SS
     - 9.9019
     - 0.0021
   * - shift
     - TT
     - 9.9326
     - 0.0001
   * - shift
     - FF
     - 9.9497
     - 0.0006

Reading
-------

* gatesim. The bench's ``streams`` run simulates 1 ms. On the synthesized
  netlist it passed from all four starts (698 s for one of them); on the
  routed netlist none of the four gave a verdict within the 20 minutes that a
  gate-level run gets, with ten sign-off jobs and the CI clone sharing the
  machine. Every other run passed on both netlists. The configuration now
  sets ``patience = 2``, and gatesim alone was run again (run gatesim-r1).
* ir. The IR drop fell from 4.76% and 4.01% (signoff-r1) to 3.63% and 3.04%
  with the configuration unit's clock gates, still at the FIFO. It rests on
  the macros' Liberty power plus ``power.macro_mw``; see the pending list.
* slack. The functional-mode miss at the two scan inputs of run signoff-r2
  is unchanged, and listed.
* Shift-mode hold is met everywhere but thinly at the FIFO's read-pointer
  synchronizer (0.1 ps at TT, 0.6 ps at FF). The ECO stage judged that
  endpoint on global-route parasitics with 10 ps in hand, so the extracted
  wires took nearly all of it. This is a weakness of the ECO's estimate, not a
  miss.
* drc passed: every marker lies in a rule that stock blocks also break. lvs
  passed with every n-well tied now that the rows are filled.

Run gatesim-r1
--------------

With ``patience = 2`` in the configuration, ``signoff run
signoff/prs_engine.toml --only gatesim -j 12`` on the same layout passed::

    PASS  gatesim      22 of 22 items passed, 3432 s

The routed netlist's stream run reached ``$finish`` at 1 ms from all four
starts, in 1,805 to 1,854 s of wall time (about 0.74 us of simulated time a
second, against about 1.7 on the synthesized netlist). The gatesim failure
of signoff-r3 was therefore the time limit. A whole run with the longer limit
has not been made.
