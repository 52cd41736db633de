Run recovery-r1: hold buffers, clock tree and margins on the frozen outline
===========================================================================

Release 1.0 placed 103,496 instances without macros and fill, of which 7,602
were hold buffers (run breakdown-r1): 4,015 at scan ``SI`` pins, 2,616 at SRAM
data pins and 808 at flop ``D`` pins. We worked on the causes one at a time,
each trial a full layout from release 1.0's inputs to the ECO stage in a build
folder of its own at four to six threads, and then put the kept changes
together. Counts below are taken from the routed database by name (hold
buffers are ``hold*`` and ``eco_hold_*``), the same way as ``make breakdown``
counts them. Setup is the functional core_clk slack at SS as the ECO stage's
report gives it; until the extraction change (trial I3) that report read
about 10 ps under sign-off.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed
     - hold buffers
     - setup, flow
     - kept
   * - 1.0
     - release 1.0 (build of signoff-r4)
     - 103,496
     - 7,602
     - +23.9 ps
     -
   * - T1
     - the kit's HB1 to HB4 delay cells freed for hold repair
     - 101,877
     - 6,183
     - +20.5 ps
     - no
   * - T2
     - HB4 alone for hold repair, plain buffers barred during it
     - 100,599
     - 4,735
     - +23.9 ps
     - yes
   * - T3
     - scan chains reordered by clock leaf after the tree (BUFx2 hold cells)
     - not counted
     - 4,711
     - +21.4 ps
     - yes
   * - T4
     - T2, T3 and the SRAM clock pins one leaf buffer up
     - 99,307
     - 3,666
     - +27.2 ps
     - partly
   * - T5
     - T4 and a 70 ps slew aim for the tree (50 ps before)
     - 98,424
     - 2,888
     - +31.9 ps
     - yes
   * - T6
     - T4 with the placer keeping none of its repair buffers
     - 99,299
     - 4,771
     - +18.9 ps
     - no
   * - I1
     - T5 with the leaf buffer's size given to the SRAM pin's new driver
     - 98,202
     - 2,687
     - +16.2 ps
     - no
   * - I3
     - I1 with setup repaired again after hold repair, design repair after the
       route stage's hold repair, and the wires extracted as sign-off does
     - 98,410
     - 2,826
     - +32.3 ps
     - partly
   * - I4
     - I3 with only SRAM pins at the end of a chain of single buffers moved up
     - 98,375
     - 2,641
     - +36.9 ps
     - yes

What each trial showed:

* T1: the hold repair took the smallest cell that served, mostly HB1 (1,740
  of 3,352 in the tree stage), so the tree stage fell from 5,254 to 3,352
  buffers at the same 2,946 endpoints, but the route stage rose to 2,137 at
  247 endpoints, about nine a pin at the SRAM data pins.
* T2: with HB4 alone (28 to 34 ps at FF, BUFx2 11 to 16 ps) the route stage
  needed 755 buffers at 134 endpoints. The router left no violation in T1,
  T2 or any later trial, so the delay cells' pin access serves. Setup fell to
  +4.4 ps after the tree stage's hold repair, where HB4 cells sat on paths
  that also bind setup, and the route stage won it back.
* T3 is described with the reorder below.
* T4: moving each SRAM clock pin up one buffer clocked the banks 33 ps ahead
  of the registers' mean at SS (16 ps at FF), and the SRAM data pins needed
  far fewer buffers. Pins moved onto a branching net read up to 72 ps of
  slew at SS.
* T5: the 70 ps aim built 990 core_clk tree buffers instead of 1,309 and left
  register clock pins at 57 ps at SS (35 ps at TT, sign-off allows 60).
* T6: without the placer's repair buffers, placement repair added 4,428
  cells instead of 5,936, but the stitch first failed (see below), the clock
  tree came out with 57 ps of skew and hold buffers rose, so it was dropped.
* I1: sign-off read +26.1 ps of setup at SS (``signoff run --only slack``),
  under the +30 ps floor of the release, and an HB4 cell at an SRAM address
  pin broke its slew (521 ps) and capacitance limits. Full-load power was
  26.77 mW against 28.52 mW for 1.0.
* I3: sign-off read +32.5 ps of setup at SS, 42 of 42 slack items and 13 of
  13 electrical items passed, and power was 26.80 mW. But SRAM clock pins on
  branching nets read up to 104 ps of slew at TT, over sign-off's 60 ps.
* I4: the largest clock-pin slew at TT is 35.5 ps, six of the sixteen banks
  keep the lead (up to 25 ps at SS), and setup in the flow, now on sign-off's
  extraction, is +36.9 ps. This is the configuration of release 1.1.

Scan chain order
----------------

The chains were stitched after global placement, before the tree existed.
``flow/scan_reorder.tcl`` now reorders them after the tree, inside each chain
and each segment between lockup latches, keeping every segment's first and
last flop. Flops are grouped by the leaf net at their clock pin and the
groups ordered by a path cost of distance plus 2 um per ps that the capturing
leaf is later than the launching one. On T3::

    Scan reorder: leaf crossings 7576 -> 2071, chain wire 28986 -> 33262 um (flop to flop), 14294 scan inputs moved, 7 buffers removed

The tree stage's hold repair fell from 5,254 buffers at 2,946 endpoints to
1,521 at 707, and the buffers left at ``SI`` pins in the routed layout from
3,886 to 908. Setup repair in the same stage ran a hold pass of 1,716 buffers
at 681 endpoints that 1.0 did not have, which we did not explain. The chain
wire is 15% longer.

Scan stitch
-----------

In T6 the stitch stopped on a chain whose fe_clk segment had been inserted
where one side held no flop clocked by core_clk itself (half_clk flops are in
the core_clk domain, but a chain may not begin or end on them). The stitch
now places the segment only where each side keeps two flops that may end a
chain. Release 1.0's placement chose such a place already.

Margins
-------

The ECO stage and the route stage now extract the routed wires with
OpenROAD's extractor from a DEF, which gives sign-off's SPEF byte for byte.
The router's own extraction had read nets 1.22 times heavier (its context
depth; no option closed the gap), so the stage had read hold up to 3.4 ps
better and setup about 10 ps worse than sign-off. On release 1.0's layout the
stage's timing then matched sign-off within 0.7 ps at TT and FF and 2.2 ps at
SS on 1,744 endpoints. The ECO margin is therefore sign-off's 7.5 ps plus
2.2 ps, 9.7 ps, and the stage placed 128 buffers on 1.0's route instead of
224, in 911 s instead of 167 s.

Not done
--------

* Regions for the report and phase units (run floorplan-r1).
* Putting the SRAMs on the register tree by hand after the tree is built,
  which would give every bank a lead without a long wire.
* The Vt recovery stage still judges on the router's own extraction, which
  reads setup pessimistic, so it swaps fewer cells than it could.
