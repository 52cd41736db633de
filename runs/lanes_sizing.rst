LANES sizing
============

The IFFT's lane count ``LANES`` is the design's sizing parameter. It is to be
set to the value whose placed instance count comes nearest 80,000. The RTL
accepts 2 to 5 lanes: ``prs_ifft`` stops elaboration for any other value, and
a trial elaboration with 1 and with 6 lanes failed there ("prs_ifft supports 2
to 5 lanes"). We built each supported value in its own folder with the flow at
f81ae2e and the RTL of 15bebbb::

    make BUILD=build/flow_lanes2 LANES=2 THREADS=4 place route_trial check-flow

Counts
------

Placed instances count every standard cell of the placed DEF: logic, taps and
end caps, tie cells and the buffers of design and timing repair. Fill is
excluded (the flow places none yet), and the 17 macros are shown apart.

.. list-table::
   :header-rows: 1

   * - LANES
     - run
     - synthesized cells
     - placed cells
     - taps
     - placed, without macros
     - placed, with macros
     - core (um2)
     - SLVT
   * - 2
     - lanes-2
     - 79,532
     - 86,903
     - 8,889
     - 95,792
     - 95,809
     - 49,478
     - 13.2%
   * - 3
     - lanes-3
     - 86,821
     - 94,310
     - 9,087
     - 103,397
     - 103,414
     - 50,960
     - 16.5%
   * - 4
     - lanes-4
     - 91,942
     - 99,302
     - 9,140
     - 108,442
     - 108,459
     - 52,015
     - 13.0%
   * - 5
     - lanes-5
     - 105,166
     - 113,129
     - 9,347
     - 122,476
     - 122,493
     - 55,076
     - 14.5%

The outline follows each netlist at 58% starting utilization, so the core and
the taps grow with the lane count.

Every value is above 80,000. LANES = 2 comes nearest, at 95,792 placed
instances without macros (20% over). LANES = 3 gives 103,397 and the planned
LANES = 4 gives 108,442.

Caveats
-------

* The clock tree is not built yet, so its buffers are not in the counts. With
  about 18,000 registers behind 990 clock gates, it will add some hundreds to
  a few thousand cells at every value, and hold repair after it adds more.
* The throughput follows the lane count. A transform takes 13 passes of
  floor(4092 / LANES) + 10 cycles, that is 26,728 cycles at two lanes against
  13,429 at four. The specification's goal of 13,500 cycles holds only at four
  or five lanes.
* Timing at the same flow settings, on placement estimates and on the trial
  route (core_clk at the slow corner):

.. list-table::
   :header-rows: 1

   * - LANES
     - placement WNS (ps)
     - trial route WNS (ps)
     - trial route overflow (tracks)
     - die over what detailed routing can fill
   * - 2
     - 44.3
     - 8.5
     - 57,906
     - 0.0%
   * - 3
     - 40.7
     - -40.9
     - 50,610
     - 0.0%
   * - 4
     - 38.3
     - 3.0
     - 56,210
     - 0.0%
   * - 5
     - 39.7
     - -28.7
     - 85,520
     - 0.3%

The misses at three and five lanes are the twiddle table reads of one lane,
as at four lanes before the setup margin. LANES was set to 2 after these runs
(cdd6f09).
