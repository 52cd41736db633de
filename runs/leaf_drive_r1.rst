Run leaf-drive-r1: clock tree leaf drive on the 1.5 GHz grade
==============================================================

Both grades built with ``make gds`` (``GRADE=1500 THREADS=8`` and
``GRADE=1350 THREADS=7`` side by side) in a clone of commit ``0c9c9ea`` with
the leaf drive step of the clock tree stage on top, committed after as
``e8c070c`` with only the comments of ``flow/settings.tcl`` changed.

Cause
-----

Run signoff-1500-r2 failed sign-off's clock slew at TT: 60.993 ps on 11
clock pins of the configuration registers against 60 ps. Read from that
run's routed database, all 28 leaves of the configuration registers' tree
(``clknet_leaf_*__019119_``) were BUFx8 driving 52 to 59 register clock pins
each; the failing leaf's 56 sinks lie within about 10 by 7 um on 58.7 um of
wire, so the load is mostly pin capacitance. On the 1.35 GHz grade the same
tree has BUFx12f leaves with 52 to 59 pins, and its worst clock pin read
36.8 ps at TT in sign-off. The clock report of the 1.5 GHz grade's tree
stage gave 62.9 ps at SS on the placement estimate for the half-rate clock
(the 1.35 GHz grade: 45.1 ps).

An earlier trial with a clock slew aim of 62 ps for the grade built 943 tree
buffers instead of 638, and its detailed routing still had 701 violations
after 25 iterations; it was stopped and is not in the tree.

Change
------

After the tree is built, a tree buffer whose register clock pins read over
``clock_pin_slew_target`` (58 ps) at SS on the placement estimate takes the
next size of ``clock_buffers``, one size a round, timed again after each
round. Clock gates of the synthesis that drive registers directly keep their
size and are listed in the log.

Results
-------

* 1.5 GHz grade, ``build/flow_1500/5_cts.log``::

    Leaf drive: 29 buffer sizes raised, 5 drivers over 58.0 ps at SS

  28 leaves went from BUFx8 to BUFx12f and one core_clk leaf from BUFx6f to
  BUFx8; the five drivers left over are ICGx1 clock gates (58.1 to 63.4 ps
  on the estimate). The tree keeps 638 buffers.
* The global route's congestion report had no overflow. After the timing
  repair on global routes the incremental route reported an overflow of
  2,171 and rerouted around it (run signoff-1500-r2: 2,270). Detailed
  routing ended with 0 violations.
* Clock pin slews at TT on the routed database and its extracted wires
  (``7_eco.odb``, ``7_eco.spef``), read in a one-off OpenROAD timing session
  outside the repository that loads the TT libraries and the functional
  constraints: 48.1 ps at most (``u_phase.phase_held[30]``), no pin over 55 ps.
  The same session on run signoff-1500-r2's database gave 61.0 ps on 11 pins
  over 60 ps, as sign-off did.
* 1.35 GHz grade: the step raised no buffer (``0 buffer sizes raised, 0
  drivers over 58.0 ps at SS``), ``5_cts.odb`` and ``7_eco.odb`` are equal to
  run signoff-r8's and ``final.def`` has its SHA-256 ``c00fba253a4d5233...``.

==========================================  ================  ================
figure (flow reports, 1.5 GHz grade)        signoff-1500-r2   this run
==========================================  ================  ================
setup core_clk, SS, after the tree stage    +32.2 ps          +37.4 ps
setup core_clk, SS, after the ECO stage     +35.1 ps          +40.6 ps
hold core_clk, FF, after the ECO stage      +9.9 ps           +9.7 ps
hold buffers after the ECO stage            4,212             4,252
placed instances (no macros)                104,223           104,524
SLVT share                                  15.96%            17.50%
==========================================  ================  ================

The grade's sign-off on this change is run signoff-1500-r3.
