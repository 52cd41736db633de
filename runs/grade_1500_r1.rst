Run grade-1500-r1: the first 1.5 GHz layout, on the 1.35 GHz grid
==================================================================

``make place route_trial GRADE=1500 THREADS=8`` and then ``make gds
GRADE=1500 THREADS=8`` in the main checkout, with the grade's constraints
and build folder of commit ``b066072`` and every setting of the 1.35 GHz
grade (grid, margins, repair and ECO settings). This is the grade's starting
point, before any fix of its own. On that layout we then ran sign-off's
``--only slack,electrical,clocks``, its bench at the grade's period
(``--only lock,design,bench``) and its early run on the placed DEF.

Synthesis at 666 ps gave 80,417 cells (79,959 at 740 ps) and 28,389 um2, and
its own estimate met the clock by 17 ps.

Starting point
--------------

===============================  ==========  ===============
stage                            setup, SS   note
===============================  ==========  ===============
placed, ideal clocks             +34.3 ps    SLVT 17.4%, 94,964 placed
trial global route               -17.3 ps    8 endpoints in u_profile and u_ifft
clock tree, before its repair    -72.7 ps    u_clocks.u_gate_store ENA and 16 top-level gate enables
routed and ECO (flow's timer)    +44.9 ps    hold +9.8 ps at FF, SLVT 10.1%, 99,187 placed
sign-off on that layout          +45.6 ps    hold +9.8 ps at FF in both modes
===============================  ==========  ===============

Sign-off's slack passed 42 of 42 items, electrical 13 of 13 and clocks 16
of 16::

  figures: period_ns=0.666 setup_slack_ns=0.045613 hold_slack_ns=0.00979

By clock at SS the worst setup slacks were core_clk +45.6, half_clk +61.4
and rpt_clk +165.9 ps. Hold at FF was +9.8 ps for core_clk and scan_clk.

Worst paths before any fix
--------------------------

``flow/timing_table.tcl`` on the placed database (ideal clocks, placement
wires) gives one path to each endpoint under 150 ps, by class, clock and the
units it joins. No endpoint was under +30 ps, so the histogram rows
(endpoints under 0, 10 and 30 ps by unit) are all zero. The worst pairs::

  class     clock     start      end        count worst_ps
  logic     core_clk  u_ifft     u_ifft      1715     34.3
  logic     core_clk  u_ingress  u_ingress    492     38.6
  logic     core_clk  u_profile  u_profile    449     40.8
  logic     core_clk  u_phase    u_phase     1450     42.7
  logic     core_clk  u_store    u_ingress     59     51.7
  sram_launch core_clk u_profile u_profile      1    125.8

After the clock tree, with propagated clocks, the worst pair was the report
link's input::

  port      half_clk  top        u_config      60     27.6  rpt_ready -> u_config.u_registers_gate.u_icg/ENA

The tree stage's repair took it over +30 ps, and on the routed layout
``rpt_ready`` had +66.9 ps into ``u_config.u_formatter`` against a worst
core_clk path of +44.9 ps. At placement the path from ``rpt_ready`` ran
298 um through 4 buffers and 11 cells of the placement's repair, since the
configuration unit lies in the west and the pin on the east edge. Paths that
start at an SRAM came out no worse than +125.8 ps and no path into an SRAM
was under 150 ps.

Other findings
--------------

* The bench at 666 ps, as it stands: 15 of 15 runs passed, the short reset
  case among them, so its 44-cycle core reset (29.3 ns at 666 ps) needed no
  change.
* The early sign-off of the placed DEF passed lock, placement, exceptions,
  constrained and sdc, with the grade's limits.
* IR estimate at placement: 14.7 mV on VDD with the 1.35 GHz planning powers.
  Run again with the grade's SRAM powers and the 1.35 GHz cell power scaled
  to 666 ps (29.9 mW), the same grid read 18.5 mV (2.64%) on VDD and 16.0 mV
  on VSS. The 1.35 GHz grade's sign-off read about 11% over the estimate at
  its own cell power, which would put the grade near 20.5 mV (2.9%). The grid
  was therefore changed first (run grade-1500-r2).

Not run here: the grade's whole sign-off, power, IR and the trial. This
layout was not kept.
