Run cts-r1: SRAM clock pins on the tree builder's own leaves
============================================================

The clock tree stage starts from the placement of run lanes-2 (LANES = 2). It
moves the five unit clock gates to the centroids of their units' cells and
both divider gates to the report pins, builds the trees with a skew bound of
30 ps and a slew aim of 50 ps at the slow corner, reads the constraints again
with the tree built, and repairs setup and hold.

.. list-table::
   :header-rows: 1

   * - gate
     - placed at (um)
     - moved to (um)
   * - ``u_gate_ingress``
     - 32.5, 38.2
     - 57.5, 49.8
   * - ``u_gate_store``
     - 58.8, 94.4
     - 106.3, 104.4
   * - ``u_gate_ifft``
     - 45.1, 75.7
     - 70.7, 78.8
   * - ``u_gate_profile``
     - 164.8, 72.0
     - 236.7, 83.9
   * - ``u_gate_phase``
     - 197.0, 68.2
     - 176.6, 70.0
   * - ``u_rpt_gate``, ``u_half_gate``
     - 76.5, 43.3 and 73.2, 43.3
     - 269.7, 58.1 and 269.7, 58.4

SRAM clock pins
---------------

In cts-r0 we took every SRAM clock pin that shares its net with registers off
the net before the tree was built, and put it on the nearest leaf net of the
same tree afterwards. That serves where the tree builder gives the SRAMs a
branch of their own. Here it did harm. The nearest ``core_clk`` leaf to the
FIFO's read clock was 51.8 um away, since few registers run on the ungated
clock, and the added wire and pin load slowed that leaf::

    clock core_clk slow registers 14732 latency 281.6 337.5 mean 288.9 skew 55.9 slew_max 118.1
    clock_macros core_clk slow count 17 latency 286.7 346.1 from_mean -2.2 57.3

A trial tree with the SRAMs left on their nets showed that this tree builder
gives each SRAM clock pin a leaf buffer of its own, driven from the register
tree of its clock and balanced with the registers. cts-r1 therefore leaves the
SRAMs where the tree builder puts them::

    clock core_clk slow registers 14732 latency 261.8 278.3 mean 268.6 skew 16.5 slew_max 49.8
    clock_macros core_clk slow count 17 latency 263.4 276.1 from_mean -5.2 7.5
    clock_macros core_clk fast count 17 latency 161.8 169.5 from_mean -3.8 3.9

cts-r1 also repairs the design after the tree. The divider's enable now runs
about 200 um to the gates on the east edge, and in cts-r0 it reached them at
a slew of 665 ps against a limit of 320 ps. Three buffers mend it.

Results
-------

Figures are on placement estimates with propagated clocks. Latency is the mean
of early and late arrival at the register clock pins, and slew is the worst
over both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-r0
     - cts-r1
   * - core_clk latency at SS / FF (ps)
     - 288.8 / 176.8
     - 268.6 / 165.6
   * - core_clk skew at SS / FF (ps)
     - 56.3 / 30.7
     - 16.5 / 22.5
   * - SRAM latency from the register mean at SS (ps)
     - -2.2 to +57.3
     - -5.2 to +7.5
   * - worst clock-pin slew at SS (ps)
     - 118.1
     - 49.8
   * - half_clk skew at SS / FF (ps)
     - 5.5 / 5.3
     - 5.9 / 6.2
   * - fe_clk skew at SS / FF (ps)
     - 30.1 / 16.2
     - 7.7 / 6.8
   * - rpt_clk latency at the port, SS / FF (ps)
     - 366.6 / 223.8
     - 340.6 / 199.7
   * - WNS at SS after repair (ps)
     - 38.8
     - 31.2
   * - worst hold at FF after repair (ps)
     - 9.8
     - 10.0
   * - hold buffers inserted
     - 3,753
     - 3,131
   * - SLVT share of cells
     - 15.3%
     - 16.7%
   * - placed instances without macros
     - 100,999
     - 99,939
   * - cell and tap area (um2)
     - 14,456.6
     - 14,209.7

Registers on port paths stay close to their clock's mean in cts-r1: half_clk
-3.6 to +3.7 ps and fe_clk -1.2 to +5.4 ps over both corners, against 5% of
the period or 30 ps. The hold buffers come from the repair at both corners
with a 10 ps margin. Of the 3,285 in the cts-r1 database, 638 drive an SRAM
input directly, since the SRAM views ask for 50 ps of hold.

Not checked here: clock slew at the typical corner, which the flow does not
load (the slow corner's 49.8 ps bounds it), and timing on routed wires.
rpt_clk reaches its port about 72 ps after the half_clk registers at SS,
because its gate is a leaf of the tree. The report link meets setup and hold
against it after repair, and the gap was left as it is.
