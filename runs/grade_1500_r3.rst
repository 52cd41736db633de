Run grade-1500-r3: the grade's pins held to RTL freeze
======================================================

The floorplan check (``make check-floorplan GRADE=1500``, a step of CI) failed
on the layout of run grade-1500-r2::

  FAIL  scan pins: scan_in[0] at M5 (4.908, 0.042), not M5 (3.180, 0.042) and 23 more

A comparison of the PINS sections of the two grades' ``final.def`` found 160
of the 172 signal pins elsewhere, on every edge. The pin placer places pins by
their connections, and the scan stitch puts each scan pin below its chain's
end, so a grade synthesized on its own gets pins of its own. The outline and
pins are fixed at RTL freeze for every grade.

Fix (commit ``0853481``): ``scripts/frozen_pins.py`` wrote one ``place_pin``
command for every signal pin of release 1.2's routed DEF into
``flow/frozen_pins.tcl``. The 1.5 GHz grade's floorplan sources that file in
place of the pin placer, and its stitch leaves the scan pins where the file
put them. The 1.35 GHz grade still places its own pins, which are the same,
and its ``final.def`` keeps release 1.2's SHA-256. ``make check-floorplan``
now holds every grade's placed DEF to the file (``frozen pins``), and the
check fails on the layout of run grade-1500-r2 with ``core_clk at M5
(58.572, 0.042), not M5 (28.428, 0.042) and 159 more``.

=========================================  ===============  ===============
figure, placed database                    grade-1500-r2    frozen pins
=========================================  ===============  ===============
floorplan check                            70 of 71         72 of 72
pins off the frozen table                  160              0
setup, ideal clocks                        +30.4 ps         +29.3 ps
placed instances without macros            94,837           94,947
spare cells                                1,949            1,944
IR estimate, VDD / VSS                     17.1 / 14.5 mV   16.9 / 14.4 mV
=========================================  ===============  ===============

This is the placement that the grade's record run builds (run
signoff-1500-r1).
