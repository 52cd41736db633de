Run grid-r2: feeding the row ends beside the macros
===================================================

After grid-r1 the worst VDD point in sign-off was a clock leaf buffer drawing
33 uW at the end of a row piece beside store bank 5, 3.6 um from the nearest
VDD strap. The M1 and M2 rails stop at each macro's 1 um halo, but the regular
M5 straps (pitch 5.12 um) fall wherever the macro positions leave them, and a
regular strap that only partly covers a row end inside the halo loses some or
all of its via stacks (all 158 at x = 29.9 um, 102 of 155 at x = 166.1 um). Of
the 30 row ends, several lay 3.7 to 4.25 um from a strap of one net, beside
store banks 4, 5 and 7, in the profile channels and at the east core edge.

Change
------

The grid stage finds the row ends from the placed macros and the core edges,
and for each net with no strap lying wholly outside the halo within 1 um of
an end, adds a 0.216 um M5 strap that starts 0.1 um inside the end, keeps
0.3 um from every other strap and runs the full height. A first try with
0.1 um of clearance lost 18 of 35 straps to the grid generator. This floorplan
gets 30 straps, each with its full via stacks; the ends among the west-edge
straps have no room for another and keep up to 3.1 um of rail.

Figures
-------

The flow's IR estimate on the routed layout (build ``h_grid2`` against
``int1``), which reads about 25% above sign-off, so the figures compare the
two layouts only. A probe of 33 uW was put on the cell nearest each row end;
its local part is its drop less the median of the cells within 3 um.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - estimate, worst VDD and VSS
     - 16.7 and 14.5 mV
     - 15.9 and 13.9 mV
   * - with probes, worst VDD and VSS
     - 21.9 and 18.6 mV
     - 16.8 and 14.7 mV
   * - probe beside bank 5, drop and local part
     - 15.7 and 5.2 mV
     - 6.7 and 0.6 mV
   * - largest local part east of the west-edge straps, VDD and VSS
     - 6.0 and 6.9 mV
     - 2.8 and 2.8 mV
   * - M7 and M6 strap shares
     - 28.1% and 17.9%
     - 28.1% and 17.9%
   * - core_clk setup at SS after routing
     - +18.0 ps
     - +34.5 ps

Part of the setup gain is placement noise, since the whole layout was placed
again. Sign-off's IR check was not run on this build; the closing run
judges it.
