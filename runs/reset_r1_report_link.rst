Run reset-r1: the report link through a power-up reset
======================================================

The four-state reset run of the synthesized netlist failed: ``rpt_valid`` and
``rpt_last`` were unknown from the 35th core cycle of the power-up reset until
about 4.5 ns after ``core_rst_n`` rose (76 of 846 samples). The half-rate
divider has no reset, and with ``core_rst_n`` held low every register loaded
from the reset inputs only goes from unknown to a constant, and a cleared
register stays constant, so no logic can give the divider a known toggling
phase while the port is held. The half-rate registers therefore see no known
edge before the release.

Fix
---

``rpt_valid`` is now cleared without a clock by ``link_rst_n``, the output of
a reset synchronizer (``u_clocks.u_link_reset_sync``) whose two stages the port
clears at once and which releases on ``core_clk`` two edges after the port
rises. By then ``half_rst``, which now rises with ``core_rst`` on any core edge
instead of waiting for the divider's enable, is known and high, so
``rpt_valid`` stays low through its synchronous reset until the report unit
has been reset on known half-rate edges. ``rpt_data`` and ``rpt_last`` are
their registers masked with ``rpt_valid``. The three flops with an
asynchronous clear (DFFASRHQNx1) get a scan multiplexer in front of D and
their clear held off by ``scan_en`` (run scan-r2).

The test was made stricter at the same time: ``rpt_valid`` must be known and
low from the first sample after ``core_rst_n`` falls (a sample within 0.1 ns
of the fall is skipped), a core reset now also falls while a report packet is
held mid-way, ``ing_ready`` must be low through each reset, and every
``rpt_clk`` period and phase of the run is measured. The reset ports start
unknown and fall at time zero, so that a clear without a clock acts at
power-up in simulation as in silicon.

Figures
-------

.. list-table::
   :header-rows: 1

   * - form
     - unknown samples
     - samples not low in reset
     - verdict
   * - RTL before (HEAD copies)
     - 1 of 1,267 (0.360 ns)
     - 49 of 808
     - fail
   * - synthesized netlist before
     - 145 of 1,267
     - 193 of 808
     - fail
   * - RTL after
     - 0
     - 0
     - pass, 20 of 20
   * - synthesized netlist after
     - 0
     - 0
     - pass, 20 of 20
   * - routed netlist after (before the ECO stage)
     - 0
     - 0
     - pass, 19 of 19

The shortest ``rpt_clk`` period was 1.480 ns in every form, its high phase
0.370 ns and its low phase 1.110 ns. The old RTL fails the stricter test only
because its specification allowed ``rpt_valid`` 35 core cycles to fall. The
routed form does not judge ``scan_out``, which the stitched chains drive and
the specification leaves undefined in functional mode. ``rpt_data`` being 0
while ``rpt_valid`` is low is not checked by this run; the bench checks it.
