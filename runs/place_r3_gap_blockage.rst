Run place-r3: the gaps beside the store banks
==============================================

Cause
-----

The congestion map of the place-r1 trial route shows horizontal overflow over
store banks 1 to 5, along the strip above the bank row, and just below it.
Over a bank M1 to M4 are blocked, so M6 is the only horizontal layer left, and
the M6 straps already take 18% of its tracks.

The placer had filled the gaps between the banks (8.3 um wide, 84 um tall)
with about 15,000 cells. Much of it was not the logic of the bank next to it:

* ``u_ifft.ifft_wdata`` (1,024 registers, the IFFT's write data for all eight
  banks) sat in the gaps at x = 65 to 210 um, around y = 148 um, while banks 4
  to 7 stand at x = 152 to 257 um;
* ``u_ifft.ifft_row`` for all eight banks sat at x = 32 um;
* parts of ``u_profile.u_search``, ``u_multiply`` and ``u_divider`` sat among
  the banks on the east side.

Every net from such a register to a bank further along runs over the banks in
between, on M6. A count of nets with pins in two different gaps gave 3,526 bank
crossings.

Fix
---

During global placement a partial blockage of 30% lies over each gap (from a
bank's right edge to the next bank's channel, over the bank's height). The
bank's own registers and write multiplexers need about that much of the gap.
It must be taken out before legalization. A first try that kept it in the
floorplan failed ``check_placement``, because 2,808 of the gaps' end caps are
fixed cells under it.

The same run showed the store banks 12 nm above the core's top edge, because
``place_macro`` lifts them onto the M4 tracks of their pins. The banks now
start one M4 pitch lower and lie inside the core.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-r1
     - place-r3
   * - core_clk WNS at SS, placement (ps)
     - met
     - met
   * - trial route wire length (m)
     - 1.44
     - 1.28
   * - overflow of the reduced capacity (tracks)
     - 51,658
     - 51,437
   * - of it on M6
     - 30,709
     - 12,393
   * - tightest area, of what detailed routing can fill
     - 143%
     - 102%
   * - die above what detailed routing can fill
     - 2.8%
     - 0.0%
   * - core_clk WNS / failing endpoints on the trial routes (ps)
     - -172.8 / 570
     - -17.1 / 19

The overflow now spreads over M2 to M4 in the band below the banks, where all
three horizontal layers are free. After the banks moved down by one pitch, the
same settings read -41.7 ps (45 endpoints) and 106% at the tightest area, so
the trial route's slack moves by some 25 ps between placements that differ
this little. The early sign-off run on the placed DEF gave SIGNOFF PARTIAL, with
placement (taps), exceptions, constrained and sdc passed.
