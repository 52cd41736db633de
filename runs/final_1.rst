Run final-1: the layout of the frozen RTL
=========================================

``make gds`` on eight threads from a clean build folder, at commit dba7fff
(RTL of commit 3277db4), in 7 minutes 9 seconds. It is the layout that
sign-off run signoff-r2 judges.

What changed since route-r1
---------------------------

* The configuration unit's registers and report queue have clock gates of
  their own (run power-r1).
* Every port but the clock inputs has a BUFx4 beside its pin.
* The fe_clk tree is delayed at its port by 6 buffers to the core_clk
  registers' mean arrival at SS (278.1 and 270.3 ps), for shift mode.
* Every gap in the rows is filled after detailed routing (550,151 fillers).
* The ECO stage put 16 delay buffers at 8 endpoints that still missed hold in
  shift mode: six inputs of the FIFO's write-pointer synchronizer and the scan
  inputs of two flops (``u_fifo.beat_data_q[15]`` and the first stage of
  ``u_clocks.u_core_port_fe_sync``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-r1
     - final-1
   * - core_clk setup at SS, extracted
     - +29.0 ps
     - +28.8 ps
   * - core_clk hold at FF, extracted
     - +7.4 ps
     - +8.6 ps
   * - core_clk skew at SS
     - 16.5 ps
     - 27.9 ps
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - placed instances without macros, fill excluded
     - 101,412
     - 102,663
   * - SLVT share
     - 15.5%
     - 19.9%
   * - cell area
     - 14,383.4 um2
     - 14,607.4 um2

From the stage summaries::

    setup core_clk slow 28.8 0.0 0
    hold core_clk fast 8.6 0.0 0
    setup half_clk slow 91.4 0.0 0
    setup rpt_clk slow 354.5 0.0 0
    setup fe_clk slow 1847.5 0.0 0
    hold core_clk slow 22.6 0.0 0
    router_violations 0
    eco_hold_buffers 16

The project's checks on this layout: flops behind gates 98.1%, SLVT 19.9%,
starting utilization 57.8%, M7 straps 27.1% and M6 straps 17.9% of their
tracks, no shape on M8 or M9, idle cell power 6.8% of full load (estimate),
IR estimate VDD 2.45% and VSS 2.12% (estimate), the shift simulation through
all 16 chains, and routed equivalence with the RTL all pass. The four-state
reset run of the synthesized netlist fails on ``rpt_valid`` and ``rpt_last``
at power-up, which ``signoff/pending`` lists.
