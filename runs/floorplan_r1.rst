Run floorplan-r1: regions for the report and phase units
========================================================

The placement of release 1.0 puts the configuration and report unit
(``u_config``) south of the core and west of centre, while its report link
leaves on the east edge, and the phase unit (``u_phase``) fills the south-west,
away from the profile banks that feed it. We measured what those distances
cost on release 1.0's layout, then tried regions that pull each unit toward
its data, judged at placement and on the trial global route. None was kept.

Release 1.0 as placed
---------------------

Most synthesized cells carry no unit name, so each unnamed cell was given the
unit of most of its neighbours, as the placement picture does. Centroids and
10 to 90% spans in um:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - centroid
     - x span
     - y span
   * - ``u_config``
     - 9,037
     - (74.9, 58.5)
     - 56 to 93
     - 19 to 92
   * - ``u_phase``
     - 23,492
     - (37.7, 42.0)
     - 11 to 68
     - 8 to 82
   * - ``u_profile`` logic
     - 10,961
     - (199.7, 56.4)
     - 134 to 246
     - 47 to 71
   * - ``u_ifft``
     - 19,712
     - (216.2, 83.2)
     - 125 to 271
     - 59 to 99

The ``rpt_*`` pins lie on the east edge between y = 46.2 and 81.6 um. The 62
``rpt_data`` nets carry 15 repair buffers and 5,469 um of half-perimeter wire
at placement (2 buffers and 4,631 um once routed). The 297 nets from the
profile unit to the phase unit carry 129 repair buffers and 9,389 um, and the
348 from the phase unit to the configuration unit 135 and 7,553 um. Together
these are about 280 of the 5,011 repair buffers that a name-based count finds
at placement, and 2.8% of the 819 mm of half-perimeter wire. Most repair
buffers sit on nets inside one unit (phase 1,130, IFFT 848, store 344), so
the bound on what a region can save is small.

Trials
------

Each trial ran placement and the trial global route in a folder of its own,
from release 1.0's power grid database, with the region added in
``flow/place.tcl``:

* E1, a region 30 um wide by the east edge for the report unit's cells;
* E2, the same region sized to the unit's cell area (13.1 um wide);
* E3, the phase unit's cells in a 17 um strip above the profile banks.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - E1
     - E2
     - E3
   * - placer wire, um
     - 802,428
     - 846,921
     - 841,066
     - 1,100,453
   * - repair cells at placement
     - 5,936
     - 6,226
     - 6,548
     - stopped
   * - core_clk setup at placement (SS), ps
     - +50.1
     - +67.9
     - +58.8
     - stopped
   * - core_clk setup on the trial routes, ps
     - +0.6
     - -67.1
     - -36.9
     - stopped
   * - trial route overflow, tracks
     - 85,662
     - 112,275
     - 128,167
     - stopped
   * - trial route wire, um
     - 1,201,085
     - 1,262,779
     - 1,268,186
     - stopped
   * - ``rpt_data`` wire / repair buffers
     - 5,469 / 15
     - 1,626 / 0
     - 1,359 / 0
     - stopped
   * - profile to phase wire / repair buffers
     - 9,389 / 129
     - 11,676 / 150
     - 9,878 / 102
     - stopped
   * - worst VDD drop at placement, mV
     - 14.8
     - 14.6
     - 15.1
     - stopped

The report region shortened the report link as intended, but the placer then
laid the whole die out mirrored: the phase unit moved east (E2 centroid 210.7,
76.8), the profile logic left its banks for the south-west (71.1, 20.8) and
the IFFT went west. The trial routes then missed setup on IFFT and profile
paths by 37 to 67 ps and overflowed more. The drop near the worst point of
1.0, (268.7, 94.8), hardly moved (14.4 to 15.1 mV within 15 um of it), since
the region lies below it. In E3 the placer's wire rose 37%, and the scan
stitch then stopped because one chain segment had no flop on its clock, so
placement did not finish.

What we learned
---------------

* Even an inclusive region keeps other cells out in this placer, and a region
  chosen by name holds a unit's flops but not its unnamed logic.
* One small region changes the whole placement, so the profile logic stays
  beside its banks only because of the current start.
* Fencing one unit's flops together can leave a chain segment without a flop
  of its clock, which the stitch refuses.

The floorplan stays as released. Soft guides, and regions for several units
at once, were not tried.
