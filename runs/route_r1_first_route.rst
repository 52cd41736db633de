Run route-r1: global and detailed routing of the cts-r1 tree
=============================================================

The routing stage reads the cts-r1 database and routes signals on M2 to M7 and
clocks on M4 to M7. Global routing fails the run on any overflow, and detailed
routing runs to at most 64 iterations. The database and ``final.def`` are
written before extraction, and slack is then taken on the extracted wires at
both corners.

Global routing capacity
-----------------------

The trial route at placement cut the capacity of M2 to M7 by half and
overflowed by tens of thousands of tracks. On the cts-r1 database we tried
several cuts, with overflow allowed so that each trial ran to its end:

.. list-table::
   :header-rows: 1

   * - capacity cut
     - overflow left (tracks)
     - layers of the overflow
   * - 30% on M2 to M7
     - 2,965
     - M2 1,145, M4 702, M6 552, M3 396, others 170
   * - 20% on M2 to M7 (50 and 150 iterations)
     - 131
     - M2 98, M3 30, others 3
   * - 15% on M2 to M7
     - 39
     - M2 22, M3 13, M4 4
   * - 10% on M2 to M7
     - 29
     - M2 21, M3 8
   * - 20% on M2 and M3, 5% above
     - 35
     - M2 25, M3 10
   * - none on M2, 20% on M3 to M7
     - 38
     - M3 35, others 3
   * - none on M2 and M3, 20% on M4 to M7
     - 1
     - M5 1
   * - none
     - 0
     -

Each overflow that a cut of 20% or less leaves is one or two tracks on a gcell
edge that still has free tracks, scattered over the die, and 150 iterations
left the same 131 tracks as 50.
With no cut the global route uses 24% of the tracks (M2 19%, M3 31%, M4 30%,
M5 16%, M6 30%, M7 18%). The router's own estimate puts the fullest gcells,
near (125, 78) um, at 116% of what detailed routing can fill, and 1.5% of the
die above 100%. The cells there are mostly OA222, OA332 and AO32 gates of
u_ifft and u_profile at a cell density of 52%, so the area is crowded by pins
rather than by cells. We route without a cut, and detailed routing ended with
no violation.

Hold on global routes
---------------------

route-r0 went from the global route straight to detailed routing. Global
routes took hold below the 10 ps that the clock tree stage had left::

    hold core_clk fast -13.4 -138.9 59
    hold rpt_clk fast -5.3 -12.9 3

After extraction four core_clk endpoints still missed hold by up to 1.9 ps.
route-r1 repairs setup (10 ps in hand) and hold (10 ps in hand) on the global
routes, places the changed cells and routes their nets again before detailed
routing. Hold repair inserted 1,555 buffers, 1,383 of them for the margin at
213 endpoints. Setup repair also swapped the threshold voltage of 8,528 cells,
and the SLVT share fell from 16.7% to 15.5%.

Results
-------

Slack is on extracted wires, in ps. Detailed routing ended with no violation
in both runs, after 6 iterations in route-r0 and 9 in route-r1.

.. list-table::
   :header-rows: 1

   * - figure
     - route-r0
     - route-r1
   * - core_clk setup at SS / hold at FF
     - 23.5 / -1.9 (4 endpoints)
     - 29.0 / 7.4
   * - half_clk setup at SS / hold at FF
     - 74.7 / 10.2
     - 96.0 / 10.1
   * - rpt_clk setup at SS / hold at FF
     - 380.3 / 11.0
     - 373.8 / 33.2
   * - fe_clk setup at SS / hold at FF
     - 1943.9 / 7.4
     - 1945.9 / 10.9
   * - global route overflow (tracks)
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - SLVT share of cells
     - 16.7%
     - 15.5%
   * - placed instances without macros
     - 99,939
     - 101,412
   * - cell and tap area (um2) / utilization
     - 14,209.7 / 63.3%
     - 14,383.4 / 63.6%
   * - run time of global route and repair / detailed route (s)
     - 13 / 78
     - 57 / 64

route-r1 at the other corner of each check, every clock met::

    setup core_clk fast 253.1 0.0 0
    hold core_clk slow 26.3 0.0 0
    hold half_clk slow 25.6 0.0 0
    hold fe_clk slow 28.0 0.0 0

The trees after routing, from the clock report::

    clock core_clk slow registers 14732 latency 243.1 270.2 mean 259.3 skew 27.1 slew_max 50.7
    clock_macros core_clk slow count 17 latency 250.8 261.1 from_mean -8.5 1.8
    clock core_clk fast registers 14732 latency 148.2 165.4 mean 158.9 skew 17.2 slew_max 50.7
    clock_ports half_clk slow registers 108 latency 251.9 261.4 from_mean -3.4 6.2
    clock_output rpt_clk slow rpt_clk latency 329.7
    clock fe_clk slow registers 170 latency 123.5 130.4 mean 125.6 skew 6.9 slew_max 25.1
    clock_ports fe_clk slow registers 67 latency 124.9 130.4 from_mean -0.7 4.8

The run times are wall times on four threads, on a machine that other runs
shared. The whole make target took 4 min 10 s, the clock tree stage included.
The DEF has no shape or via above M7.

Overflow check
--------------

The router does not stop on an overflow of the reduced capacity where real
tracks are left, even without ``-allow_congestion``. A copy of the flow with a
30% cut on M2 to M7 went on through detailed routing and wrote its DEF. The
routing script now reads the router's congestion report after each global
route and stops on any entry. Run on that copy, it stopped after the first
global route with 2,598 overflowing gcell edges, and on the real settings it
passes.

Not done or not checked
-----------------------

* Sign-off was not run on this DEF. Its configuration reads the default build
  folder, so its timing, clock and routing checks are still to come.
* Slew at the typical corner is not measured. The worst clock-pin slew at SS,
  50.7 ps, bounds it from above, against a limit of 60 ps.
* The placement has no scan chains stitched yet, so these figures will move
  once they are.
* No filler cells, no GDS, and no IR drop or strap-share measurement on the
  routed database. ASAP7 has no antenna rules.
* Equivalence of the routed netlist with the RTL was not run.
