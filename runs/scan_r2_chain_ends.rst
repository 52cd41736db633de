Run scan-r2: chains that begin and end on core_clk
==================================================

Sign-off's functional setup at SS failed by 12.1 ps at ``scan_in[0]`` and
``scan_in[1]`` (signoff-r2, signoff-r3). Stitching by location had made two of
the 16 chains begin on ``fe_clk`` flops (``u_fifo.beat_data_q[15]`` and
``u_clocks.u_core_port_fe_sync.stage1_q``). In functional mode every scan port
is timed against ``core_clk``, so these were core-to-front-end crossings
under a 740 ps bound that counts ``core_clk``'s latency beside the port's
0.37 ns, and the shift-mode hold buffers of the ECO stage sat on the same
paths. A smaller port budget had missed by more (run fix-1).

Fix
---

We kept one clock and one budget for every scan port and changed the
stitching instead. Every chain begins and ends on a ``core_clk`` flop, never on
a ``half_clk`` or ``fe_clk`` flop and never on a synchronizer's first stage.
The 170 ``fe_clk`` flops form one segment inside the chain whose strip holds
their median, with a lockup latch on the way in and on the way out. Timing
each port against the clock of its chain's first flop was the other way; it
would make the SDC depend on how the chains come out, while synthesis reads
that SDC before any chain exists.

Results
-------

16 chains of 1,072 flops (17,152 in all). Chain 0 runs 883 ``core_clk``
flops, ``scan_lockup_0_0``, the 170 ``fe_clk`` flops, ``scan_lockup_0_1`` and 19
``core_clk`` flops; no other chain has a lockup latch. The shift simulation
passed through every chain, and failed on chain 11 (311 wrong bits) in a copy
of the netlist whose ``rpt_valid`` clear was not held off in shift. The clock
tree stage kept the shift-mode balance (register means 314.6 ps on
``core_clk`` and 306.5 ps on ``fe_clk`` at SS). Sign-off timing on the routed
layout of build ``h_scan2``, with the ECO scripts of HEAD at the time:

.. list-table::
   :header-rows: 1

   * - path
     - before (signoff-r3)
     - after
   * - functional ``scan_in`` setup at SS
     - -12.1 ps
     - +93.5 ps
   * - functional ``scan_in`` hold at FF
     -
     - +21.7 ps
   * - functional ``scan_out`` setup at SS
     -
     - +140.7 ps
   * - crossings
     - pass
     - 8 of 8 pass

The same sign-off run found three misses that are not chain timing, each
fixed since: functional hold at FF of -0.24 ps at a store bank's address pin
and shift-mode hold at FF of -0.28 ps at ``u_fifo.u_wr_gray_sync`` (run
eco-r2), and the slew limit over by 1.6 ps at four clock gates' SE pins on the
scan enable tree (repair with a 10% slew margin).
