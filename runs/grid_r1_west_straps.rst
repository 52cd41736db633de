Run grid-r1: straps over the west edge
======================================

Sign-off's IR check of signoff-r3 read 3.63% on VDD and 3.04% on VSS, both at
the FIFO macro, against a limit of 3% per rail. The macro is 8.36 um wide, so
only one or two M5 straps of each net cross its M4 supply bars, and it sits at
mid-height on the west edge, about 92 um from the nearest fed strap end, with
grid on its east side only.

Diagnosis
---------

On the layout of final-1 with signoff-r3's instance powers, making the
macro's M4 bars and V4 cuts lossless removed less than a tenth of its drop.
The drop lies on the way from mid-height to the strap ends at the north and
south edges. A denser M5 grid over the macros alone made it worse, since the
grid generator then cuts the regular M5 straps around each macro.

Change
------

Strap pairs halfway between the regular ones over the west edge: two on M7
over the FIFO and sixteen on M5 over the first 58 um of the core, which also
give each of the FIFO's M4 bars three or four vias to each net. Four M7 pairs
took the FIFO only from 18.9 to 17.5 mV and M7 to 29.1% of its tracks, so two
were kept. The FIFO stays at mid-height: at the south-west corner the ingress
endpoints lost about 20 ps and the placed wire length rose 5%.

Figures
-------

Build ``h_grid`` (RTL of HEAD at the time, before the FIFO's clock gates), sign-off
``--only ir`` on its routed layout, 45 min 50 s.

.. list-table::
   :header-rows: 1

   * - figure
     - before (signoff-r3)
     - after
   * - sign-off IR, VDD
     - 3.63%, 25.4 mV at the FIFO
     - 3.03%, 21.2 mV at ``clkbuf_leaf_2__018756_`` beside store bank 5
   * - sign-off IR, VSS
     - 3.04%, 21.2 mV at the FIFO
     - 2.30%, 16.1 mV at the FIFO
   * - FIFO drop on VDD
     - 25.4 mV
     - 18.8 mV
   * - M7 and M6 strap shares
     - 27.1% and 17.9%
     - 28.1% and 17.9%
   * - core_clk setup at SS after the ECO stage
     - +28.8 ps
     - +15.9 ps

VDD still missed by 0.03 points, now at a clock leaf buffer at the end of a
row piece beside store bank 5 (run grid-r2). The loss of setup was not shown
to come from the straps; the worst endpoint was the same in both builds.
