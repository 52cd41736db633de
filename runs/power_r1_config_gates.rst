Run power-r1: idle power and the configuration unit's clock
===========================================================

The idle-power check runs the routed netlist through the bench's sustained
workload twice, once up to the end of the full-load window and once up to the
end of the idle gap, records the activity of each window, and reports the
standard-cell power of each at the typical corner on the extracted wires. The
SRAMs' models are typical only, so every figure here is an estimate.

First run
---------

On the routed layout of the RTL at 88a1a47 the check failed::

    full: sequential 11.500, combinational 5.710, clock 7.550, macro 35.700 mW
    idle: sequential 3.250, combinational 0.288, clock 1.750, macro 6.490 mW
    FAIL  idle power: 5.288 mW idle over 24.760 mW at full load, 21.4% (limit 15%), estimate

Nearly all idle power was clock-pin power of flops whose data did not move.
Counting the clock-pin toggles of the idle window's activity file by unit gave
2,241 of the 2,248 flops in ``u_config`` clocked on every ``half_clk`` edge, 308
of 387 in ``u_fifo``, and no flop in the units behind the unit gates. The
clock-gating check agreed: 98.1% of the flops sat behind a gate, but the
``u_config`` flops only behind the divider gates, which never stop, so 85.0%
were behind a gate that can stop. Synthesis had reported 2,934 bits "with a
late or untimed enable" and left them ungated, the configuration registers
and the report queue among them.

Fix
---

``prs_config`` now instantiates two clock gates on ``half_clk``: one for the
configuration registers and counters, enabled by a write, a report or slip
count, or the half-rate reset, and one for the report queue, enabled by a
push, a pop or the reset (commit 3277db4). The bench passes unchanged.

Second run
----------

::

    full: sequential 8.990, combinational 5.960, clock 7.130, macro 35.700 mW
    idle: sequential 0.603, combinational 0.297, clock 0.601, macro 6.490 mW
    PASS  idle power: 1.501 mW idle over 22.080 mW at full load, 6.8% (limit 15%), estimate
    PASS  gated flops (layout): 16818 of 17150 flops behind a clock gate (98.1%, at least 90%);
          71 of them only behind the divider gates, so 97.7% behind a gate that can stop

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - idle cell power, estimate
     - 5.288 mW
     - 1.501 mW
   * - full-load cell power, estimate
     - 24.760 mW
     - 22.080 mW
   * - idle over full load
     - 21.4%
     - 6.8%
   * - flops behind a gate that can stop
     - 85.0%
     - 97.7%

Both runs were made on a layout without the shift-mode clock balance of the
later runs. What is left in idle is mostly leakage and the ungated flops of
``u_fifo`` (pointers, synchronizers and the ``ing_last`` column), which run on
both clocks. The macros' power is outside the ratio and is shown only for
scale.
