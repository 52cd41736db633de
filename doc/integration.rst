Integration notes
=================

``prs_engine`` is handed over as one hard block on ASAP7 cut to seven metal
layers (M1 to M7), with a die of 277.83 x 185.22 um. Nothing of the chip may
route over it, and its supplies are reached only at the ends of its M7 straps.
``make handoff`` writes every view into ``handoff/`` of the build folder from
the routed database of the ECO stage, which is the layout whose DEF and GDS
sign-off judges. The manifest in that folder gives each file with the commit
and the run that made it (``RUN``, default ``local``).

The figures below are those of release 1.4 at the 1.35 GHz grade. They come
from run signoff-r8, a ``make signoff GRADE=1350 RECORD=1`` from a clean
checkout of commit 6614157, whose hand-off step wrote the files named here.
The metal-only trial is not run on release 1.4 (section *Metal-only ECO*),
and its results here are those of release 1.2's layout, each with its run.

Speed grades
------------

The block comes in two speed grades from the same RTL, outline, pins, metal
stack, modes, scan chains, spare cells and testbench. ``GRADE`` selects one
for make (``make signoff GRADE=1500``), and without it every target builds
the 1.35 GHz grade. Each grade is synthesized, laid out and signed off on its
own, so the two netlists and layouts differ and a view of one grade never
serves the other. The manifest names the grade in its first line.

.. list-table::
   :header-rows: 1

   * - item
     - 1.35 GHz grade (``GRADE=1350``)
     - 1.5 GHz grade (``GRADE=1500``)
   * - ``core_clk`` period at SS, setup uncertainty
     - 740 ps, 22.2 ps
     - 666 ps, 19.98 ps
   * - ``half_clk`` and ``rpt_clk`` period, setup uncertainty
     - 1,480 ps, 44.4 ps
     - 1,332 ps, 39.96 ps
   * - ``fe_clk``, ingress budgets, report link outside delay
     - 4.069 ns, 1.83 ns, 0.74 ns
     - the same
   * - crossings' and resets' setup bound, scan ports' functional budget
     - 740 ps, 370 ps
     - 666 ps, 333 ps
   * - M5 straps (M6 and M7 straps, supply pins)
     - 0.792 um at 5.12 um a pair
     - 0.984 um at 5.12 um a pair (the same)
   * - SRAM power for IR (256x128, 256x64, FIFO)
     - 3.0, 2.0, 1.0 mW
     - 3.34, 2.23, 1.0 mW
   * - static IR drop of release 1.4, VDD and VSS (estimate)
     - 18.7 mV (2.665%) and 14.3 mV (2.046%), run signoff-r8
     - 19.4 mV (2.765%) and 14.9 mV (2.123%), run signoff-1500-r3
   * - build folder, views
     - ``build/flow/``, ``build/flow/handoff/``
     - ``build/flow_1500/``, ``build/flow_1500/handoff/``
   * - sign-off configuration, limits
     - ``signoff/prs_engine.toml``, ``prs_engine.limits.toml``
     - ``signoff/prs_engine_1500.toml``, ``prs_engine_1500.limits.toml``
   * - metal-only trial (releases 1.2 and 1.3 only): change file, sign-off,
       setup floor at SS
     - ``eco/trial/change.eco``, ``signoff/eco_trial.toml``, +30 ps
     - ``eco/trial_1500/change.eco``, ``signoff/eco_trial_1500.toml``, 0 ps

The report link keeps 0.74 ns outside the block in both grades, because the
DSP subsystem lies across the modem and that delay is mostly wire. At the
1.5 GHz grade this is 55.6% of the half-rate period. The core period is
written once, in ``constraints/grades.tcl``, and the constraints compute every
figure that follows it. The chip should take the grade's own constraints
from its hand-off folder.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``prs_engine.gds``
     - layout, cells merged, SRAMs as their abstracts
   * - ``prs_engine.lef``
     - abstract on M1 to M7, checked by ``scripts/check_lef.py``
       (``lef_check.txt``)
   * - ``prs_engine.v``
     - routed netlist
   * - ``prs_engine.spef``
     - parasitics of the routed layout
   * - ``prs_engine_func_ss.sdc``, ``_tt``, ``_ff``
     - functional constraints of the block, one file for each corner
   * - ``prs_engine_shift_ss.sdc``, ``_tt``, ``_ff``
     - shift-mode constraints, one file for each corner
   * - ``prs_engine_ss.lib``, ``_tt``, ``_ff``
     - functional timing models, each written in a session that held its own
       corner alone
   * - ``prs_engine_instance_ss.sdc``, ``_tt``, ``_ff``
     - functional constraints for a model in place of the netlist
   * - ``make_tech7.py``, ``technology.txt``
     - the script that writes the seven-layer technology LEF from the kit's,
       and how it is run
   * - ``model_comparison.txt``
     - the SS model against the routed block, port group by port group
   * - ``manifest.txt``
     - view, file, commit and run of every file above

Outline and pins
----------------

The die is 277.83 x 185.22 um and the core lies eight rows (2.16 um) inside
it on every side. Every signal pin is a 0.024 x 0.084 um shape on the die edge.
The floorplan places the pins where the interface specification puts them, and
the LEF check finds every one of the 172 ports on its side. The table is taken
from ``prs_engine.lef`` of run signoff-r8. Positions are along the edge, from
the south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - span (um)
   * - west
     - M4
     - ``ing_valid``, ``ing_last``, ``ing_ready``, ``ing_data[63:0]``
     - 67
     - y 13.45 to 100.81
   * - east
     - M4
     - ``rpt_clk``, ``rpt_valid``, ``rpt_last``, ``rpt_ready``,
       ``rpt_data[63:0]``
     - 68
     - y 46.19 to 81.61
   * - south
     - M5
     - ``core_clk``, ``fe_clk``, ``core_rst_n``, ``fe_rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 37
     - x 3.18 to 100.24
   * - north and south
     - M7
     - ``VDD`` (55 straps), ``VSS`` (56 straps)
     - 222
     - x 2.66 to 274.02

The FIFO macro stands against the west core edge at mid-height, beside the
ingress pins, and the south pins lie west of the profile banks along the
south-east.

Both grades have exactly these pins. A netlist other than release 1.2's
would lead the pin placer elsewhere (160 of 172 pins moved in run
grade-1500-r2), so the floorplan of each grade places every pin from
``flow/frozen_pins.tcl``, which ``scripts/frozen_pins.py`` wrote from the
routed DEF of release 1.2, and the scan stitch leaves the scan pins there.
``make check-floorplan`` holds every grade's placed DEF to that file. In run
signoff-r8 each of the 172 signal pins of ``prs_engine.lef`` lies where that
file puts it.

Supplies
--------

VDD and VSS run north to south on M7 as 0.544 um straps, a VDD and VSS pair
every 5.12 um with two more pairs over the west edge, and each strap is a
supply pin at both of its ends
(0.544 x 0.032 um on the north and south edges). With nothing above M7, the
chip feeds the block only there, and it must reach every strap at both ends.
The block's static drop is computed with these ends as the only sources, so
the chip's own drop up to the strap ends comes on top of it within the 3%
(21 mV at 0.7 V) budget of each rail.

.. list-table::
   :header-rows: 1

   * - rail
     - block's static drop
     - share of the chip's 3% budget
   * - VDD
     - 18.7 mV, 2.665% (estimate, run signoff-r8)
     - 89%
   * - VSS
     - 14.3 mV, 2.046% (estimate, run signoff-r8)
     - 68%

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - definition
   * - ``core_clk``
     - south, input
     - 740 ps
     - port clock, asynchronous to ``fe_clk``
   * - ``fe_clk``
     - south, input
     - 4.069 ns
     - port clock
   * - ``half_clk``
     - inside, ``u_clocks.u_half_gate.u_icg/GCLK``
     - 1.48 ns
     - generated from ``core_clk`` with edges 1, 2 and 5
   * - ``rpt_clk``
     - east, output
     - 1.48 ns
     - generated from ``core_clk`` with edges 1, 2 and 5 on the port

``half_clk`` clocks the configuration and report registers. ``rpt_clk`` leaves
from a gate of its own, enabled with the divider's enable, so it has the
waveform of ``half_clk`` and times the report link at its pin. The report
link's budgets are 740 ps (input and output delay, most) against ``rpt_clk``
at the pin. On the routed layout at SS the block meets them with 74.8 ps of
setup and 258.2 ps of hold slack from ``rpt_ready``, and 285.3 ps of setup and
77.9 ps of hold slack to ``rpt_valid``, ``rpt_last`` and ``rpt_data`` (run
signoff-r8, ``model_comparison.txt``). Hold at FF is judged by sign-off.

In shift mode the test enable holds the report gate open, and
``rpt_clk`` is the scan clock forwarded. The ``fe_clk`` tree is delayed inside
the block to arrive with the ``core_clk`` tree, so in shift mode both clock
ports must be driven from one point.

Resets
------

``core_rst_n`` and ``fe_rst_n`` are active low and asynchronous at the port,
and each is taken into two-stage synchronizers inside. Each must stay low for
at least 8 ``fe_clk`` cycles (32.6 ns), and the sender begins after every
reset with a one-beat NULL packet. The order of entry and release, and what
each reset clears, are given in section *Resets* of the interface
specification. ``rpt_valid`` falls within one ``core_clk`` cycle after
``core_rst_n`` falls, without a clock edge and at power-up too, and is
therefore asynchronous to ``rpt_clk`` at that moment: the receiver must
synchronize it or ignore the link while it holds the block in reset.

Port budgets
------------

Outside delays count from the mean clock arrival at the block's registers,
except on the report link, which counts from ``rpt_clk`` at its pin. Every
input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with
5 fF of load. Every port but the two clock inputs has a buffer beside its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input and output delay, most
   * - ``ing_*``
     - func
     - ``fe_clk``, mean arrival
     - 1.83 ns
   * - ``rpt_*``
     - func
     - ``rpt_clk`` at the pin
     - 0.74 ns
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``, mean arrival
     - 0.37 ns
   * - ``core_rst_n``, ``fe_rst_n``
     - func
     - setup bound of 740 ps, no hold check
     -
   * - every data port
     - shift
     - scan clock, mean arrival
     - 3.0 ns
   * - ``core_rst_n``, ``fe_rst_n``
     - shift
     - setup bound of 10 ns, no hold check
     -

The block's own SDC takes the mean arrival from the sign-off helper, which
the hand-off files do not need. ``flow/handoff.tcl`` reads the block's SDC
with the helper on the routed database at each corner and writes every port
delay out as a number: the budget, plus the arrival of the clock at the
helper's reference register (late for a maximum input and a minimum output,
early otherwise), less the reconvergence credit of the port's worst path. Each
file therefore gives the block's own port slack at its corner. On the layout
of run signoff-r8, every port group's worst setup and hold slack at SS, in
functional and in shift mode, equals that of the block's SDC within 0.001 ps.
The reference arrivals of that run were:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, early to late
     - TT
     - FF
   * - ``fe_clk``
     - 321.5 to 366.7 ps
     - 238.5 to 270.7 ps
     - 189.4 to 214.4 ps
   * - ``core_clk``
     - 300.2 to 352.0 ps
     - 229.4 to 264.5 ps
     - 188.3 to 216.9 ps
   * - scan clock
     - 301.9 to 350.0 ps
     - 228.4 to 265.8 ps
     - 187.8 to 217.9 ps

These numbers hold for this layout only. A new layout gets new files from
``make handoff``.

Timing models
-------------

Each model is written from the functional constraints of its corner without
the inputs' driving cell, since the integrating level gives its own. The
models have no inner pins, so ``prs_engine_instance_*.sdc`` leaves out
``half_clk``, and it gives the report link two ``core_clk`` periods, because
the model launches and captures the report registers on ``core_clk`` where the
block has ``half_clk``. A top that uses a model needs those multicycle paths
too.

``make handoff`` compares the SS model under ``prs_engine_instance_ss.sdc``
with the routed block under its own SDC, port group by port group. The block
is timed twice, with and without its clock reconvergence credit, and the
check fails if the model reads a group's worst slack more than 5 ps better
than the block, or more than 5 ps worse than the block without the credit. An
optimistic model hides a miss at the top, and 5 ps covers the error of
interpolating the model's tables. The model cannot take the credit (below).
``make handoff-compare-bad`` feeds the comparison three doctored block tables
from ``tests/cases/handoff_compare_bad/`` and passes only if each fails. Run
signoff-r8 gave, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup, block
     - setup, block without credit
     - setup, model
     - hold, block
     - hold, block without credit
     - hold, model
     - verdict
   * - ingress inputs
     - 1827.4
     - 1827.4
     - 1827.4
     - 33.2
     - 33.2
     - 33.1
     - pass
   * - ingress outputs
     - 1921.8
     - 1889.6
     - 1921.1
     - 138.8
     - 106.6
     - 138.5
     - pass
   * - report inputs
     - 74.8
     - 50.3
     - 71.3
     - 258.2
     - 233.7
     - 233.2
     - pass
   * - report outputs
     - 285.3
     - 260.8
     - 259.0
     - 77.9
     - 53.4
     - 52.0
     - pass
   * - scan inputs
     - 75.5
     - 75.5
     - 78.6
     - 45.3
     - 45.3
     - 41.5
     - pass
   * - scan outputs
     - 93.1
     - 73.4
     - 88.7
     - 54.3
     - 40.5
     - 57.3
     - pass
   * - reset inputs
     - 627.3
     - 627.3
     - 917.3
     - none
     - none
     - none
     - not judged

Two limits of the models show here:

* The report link reads 25.0 to 26.3 ps more pessimistic in the model, but
  for setup from ``rpt_ready``, where the model lies 3.5 ps under the block.
  The block takes a reconvergence credit of 24.5 ps between the ``half_clk``
  launch and ``rpt_clk`` at the port, whose paths share the ``core_clk`` tree
  up to the two gates. The model holds these as separate arcs and cannot give
  the credit. In the other three report-link columns it reads 0.5 to 1.8 ps
  under the block without the credit.
* The reset ports read 290.0 ps better in the model. Their bound ignores clock
  latency, but the model's arcs at the reset synchronizers carry the block's
  own clock latency. The row is shown and not judged, and the reset ports
  have no hold check. Paths from the reset ports must be timed with the
  block's own SDC and netlist, where they meet the 740 ps bound with 627.3 ps
  to spare.

Scan
----

The block has 16 scan chains, ten of 1,095 flops and six of 1,094 (17,514 in
all, run signoff-r8), stitched by location after global placement. Every chain
begins and ends on a ``core_clk`` flop, so in functional mode every scan port
is timed against ``core_clk`` alone. The 170 ``fe_clk`` flops form one segment
inside chain 0, with a lockup latch (``scan_lockup_0_0``, ``scan_lockup_0_1``)
on the way in and on the way out. The three flops with an asynchronous clear
take their scan input through a multiplexer, and their clear is held off while
``scan_en`` is high. The tester drives one 100 MHz clock into both clock
ports, holds ``scan_en`` high and both reset ports high while the chains
shift. ``scan_en`` also holds every clock gate open. A chain load takes 1,095
shift cycles, 10.95 us at 100 MHz. In functional mode ``scan_en`` must be held
low, and the scan ports carry no meaning. ``scan_out`` is tied low in the RTL
and driven by the last flop of each chain in the layout.

Keep-outs and neighbours
------------------------

The abstract blocks M1 to M7 over the whole die, so the chip routes around the
block and reaches its pins from outside the die edge. We expect the neighbours
to:

* leave room for routing at the west, east and south pin spans, since every pin
  is reached only from outside the die;
* reach every M7 strap end on the north and south edges with VDD and VSS;
* drive each input with at least the strength of a ``BUFx4_ASAP7_75t_L`` and
  load each output with no more than 5 fF, as the budgets assume;
* drive ``core_clk`` and ``fe_clk`` from one point in shift mode, and keep
  ``scan_en`` low in functional mode.

Spare cells
-----------

The base layout carries spare cells, so that a late logic change can be made
in the metal layers alone. The base of run signoff-r8 holds 1,946 spare cells
(273.75 um2) in 100 islands beside 100,797 placed instances without macros and
spares, and it signed off with +49.7 ps of functional setup at SS and
+9.7 ps of hold at FF. Of the islands, 78 lie on a lattice aligned with
the M5 strap gaps and 22 were added where a macro or a row end pushed a
lattice island away. The 46 islands near the ingress and configuration units
carry an extra NAND2, as the placement stage of that run reports. The
composition, the reaches and each unit's likely changes are kept in
``flow/spares.json``, which the placement and the spare check both read.

.. image:: images/spare_islands.png
   :alt: spare islands with their reach over the placement

The spare islands (black) of the base of run signoff-r8, each with its 20 um
reach, over the placement.

Composition
~~~~~~~~~~~

An island holds one gate of each kind that a late change commonly needs, two
scan flops, a clock gate, and a tie-high and a tie-low cell, 19 cells in all.
All are cells of the ``_ASAP7_75t_L`` (LVT) library.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - cell
     - per island
     - use in a change
   * - ``INVx2``
     - 1
     - the complement of a term, or the select's complement beside ``AO22x1``
   * - ``BUFx4``
     - 1
     - drives the load of a new net
   * - ``NAND2x1``
     - 1 (2 in 46 islands)
     - decodes and the all-ones term of a saturating counter
   * - ``NOR2x1``
     - 1
     - the same terms taken from the flops' complements
   * - ``AND2x2``
     - 1
     - an enable gated by a new condition
   * - ``OR2x2``
     - 1
     - the set term of a sticky bit, or a term added to a read leg
   * - ``AOI21x1``
     - 1
     - the next state of a sticky bit, or a NAND2 with B tied low
   * - ``OAI21x1``
     - 1
     - the set condition of a sticky bit, or a NOR2 with B tied high
   * - ``AOI22x1``
     - 1
     - two product terms, or a NAND2 with B1 and B2 tied low
   * - ``OAI22x1``
     - 1
     - two sum terms, or a NOR2 with B1 and B2 tied high
   * - ``AO22x1``
     - 1
     - a two-way select (with the inverter), an AND2 or an OR2
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - an added counter bit, or the compare of a wrap or overflow flag
   * - ``HB4xp67``
     - 1
     - hold delay on a new net, or a buffer
   * - ``SDFHx1``
     - 2
     - an added register bit or sticky flag, two for an added synchronizer
       stage
   * - ``ICGx1``
     - 1
     - an added unit clock gate
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the island's tie nets, so that no spare input leaves the island

Likely changes and sizing
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares were sized from a list of the late changes most likely in each
unit, with the gates and flops that each needs, as ``flow/spares.json`` gives
them. The gate counts below are those of the list.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - unit
     - likely changes (gates, flops)
     - largest needs by kind
   * - ``u_ingress``
     - * ``HEADER_ERRORS`` stops at 0xFFFF with a sticky overflow bit (19, 1)
       * the parser's beat count saturates (11, 0)
       * the descrambler's symbol count enable gated by a new condition (3, 0)
       * a parser status bit added (2, 1)
       * a load and hold fix on a new net (2, 0)
     - NAND2 10, NOR2 5, AND2 2, flops 1
   * - ``u_config``
     - * a register bit added at a free address, with its decode and read leg
         (11, 1)
       * a report or slip counter saturates with a sticky bit (19, 1)
       * a write-one-to-clear status bit (4, 1)
       * the queue enable gated (2, 0)
       * a load and hold fix (2, 0)
     - NAND2 10, NOR2 5, AND2 2, INV 2, flops 1
   * - ``u_store``
     - * one bank's port select widened by a control bit (5, 0)
       * the owner state's exit gated by an enable (7, 0)
       * a busy or done flag added (4, 1)
       * a load and hold fix (2, 0)
     - NAND2 3, NOR2 2, AO22 2, flops 1
   * - ``u_ifft``
     - * the pass point count stops at a limit (13, 0)
       * a lane enable gated (3, 0)
       * a lane output held on overflow, with a sticky flag (9, 1)
       * a load and hold fix (2, 0)
     - NAND2 7, NOR2 4, AND2 2, XOR 2, flops 1
   * - ``u_profile``
     - * the path count saturates (5, 0)
       * the first-path search qualified by an enable (4, 0)
       * an accumulation overflow sticky flag (4, 1)
       * a mode register bit added (1, 1)
       * a load and hold fix (2, 0)
     - NAND2 2, XOR 2, flops 1
   * - ``u_phase``
     - * the per-stream tracker update gated by an enable (5, 0)
       * the CORDIC iteration count stops early (6, 0)
       * a phase wrap sticky flag (5, 1)
       * a load and hold fix (2, 0)
     - NAND2 3, NOR2 2, AND2 2, XOR 2, flops 1
   * - ``u_fifo``
     - * an overflow sticky flag on a write while full (10, 1)
       * the read enable gated (2, 0)
       * one more synchronizer stage on a Gray bit (0, 2)
       * a load and hold fix (2, 0)
     - NAND2 4, NOR2 2, XOR 2, flops 2
   * - ``u_clocks``
     - * a unit clock gate added (2, 0, and the clock gate)
       * the reset sequence count one bit longer (3, 1)
       * a unit gate enable held during the reset sequence (3, 0)
       * a load and hold fix (2, 0)
     - one of each kind it uses, flops 1, clock gate 1

A need is counted by kind, where a kind is what the mapping can put a
function on. The NAND2 kind is ``NAND2x1``, ``AOI21x1`` and ``AOI22x1``, the
NOR2 kind is ``NOR2x1``, ``OAI21x1`` and ``OAI22x1``, and the XOR kind is
``XOR2x1`` and ``XNOR2x1``, so an island holds three of each of the first two
and two of the third. For each unit and kind, the free spares of the
complete islands within the mapping reach of each of the unit's cells must
hold the most that any one of the unit's listed changes needs. A 16-bit
saturation needs ten NAND2 gates, where three islands give nine, so each
island within 42 um (the mapping reach and 2 um) of an ingress or
configuration cell takes the extra NAND2. ``make check-spares`` measures this
on the placed and on the routed DEF, and it passed on the base of run
signoff-r8, where every unit has at least three complete islands within the
mapping reach of each of its cells.

Reaches
~~~~~~~

Two reaches are kept, both as Manhattan distances:

* The island reach, 20 um, from a logic cell's origin to the centre of a
  complete island. The islands are laid on diamonds of 17.92 um radius, which
  cover the plane, and each row site must lie within 19.5 um of an island
  centre. The margin below 20 um covers the 1 um sampling step and the
  legalizer's moves. On the routed base of run signoff-r8 the farthest of the
  91,908 logic cells lies 19.3 um from a complete island.
* The mapping reach, 40 um, from a spare's centre to each point of the gate
  that it takes, where a base net counts at its nearest cell.

The mapping reach is bounded by the weakest spare drivers at SS. The spare
check takes ``NAND2x1``, ``NOR2x1``, ``XOR2x1`` and ``AOI22x1`` from the
kit's slow LVT Liberty, each driving four loads of the mean input pin over a
wire with the mean resistance and capacitance of M2 and M3 (the platform's
``setRC.tcl``). The input slew is what the same gate gives on those loads
without wire, as when a spare drives a spare of a neighbouring island. A
length passes while the far-end slew stays within 160 ps, half the 320 ps
limit at SS, and the wire adds no more than 50 ps over the same loads without
wire. The check fails when the stated reach exceeds the longest length that
passes, which is 41 um in the check's test on the kit's slow Liberty.

Placement
~~~~~~~~~

The islands are placed after the scan chains are stitched and their pins
placed, so that neither step sees them, and they are fixed before the port
buffers and legalization. An island's cells keep off the taps and end caps,
off the macros and their 1.0 um halo, off hard blockages and off each other.
Each island goes into a gap between two M5 straps wide enough for the widest
spare with a site on each side, since the via stack that a strap drops to
the rails at each row takes the pin access of a cell below it. The lattice's
columns fall on the middles of these gaps, which repeat every half strap
pitch (2.56 um). In the west the extra straps leave gaps too narrow, and the
islands there sit under the straps. No rule keeps an island out of a strap
column, and the base's detailed route reaches every spare input there through
its tie net.

Names and handling
~~~~~~~~~~~~~~~~~~

A spare is named ``spare_iNNN_TYPE_K`` (such as ``spare_i017_nand2_0``),
and its tie cells ``spare_iNNN_tiehi`` and ``spare_iNNN_tielo``, which drive
the island's tie nets ``spare_iNNN_hi`` and ``spare_iNNN_lo``. The signal
and clock inputs of a spare are tied to ``spare_iNNN_lo``, and the high net is
there for the mapping's combinations. The gates, the tie cells and the tie
nets are ``dont_touch``. The flops and the clock gate are not, because a
``dont_touch`` flop stops the clock tree builder, and they are kept by their
prefix instead. The prefix is how the later steps tell spares apart:

* The scan swap, the scan stitch and the stitch's clock-gate loop skip them,
  so that no spare flop joins a chain and a spare clock gate's tied test
  enable is not moved onto ``scan_en``. The reorder after the clock tree
  works on the stitch's listing and never sees them.
* The Vt recovery skips them.
* The flow's report counts them apart from the placed instances and the SLVT
  share, with their area in the cell area. The breakdown, the cell check, the
  clock-gating check, the floorplan check and the idle-power check count them
  as a class of their own.
* The chain check (``scripts/check_scan_chains.py``) wants the spare flops
  and clock gates off the chains, with their inputs on their island's low
  net. A spare listed as used (``--used-spares``) may take a clock on
  ``CLK`` and data on ``D`` or ``ENA``, and its ``SE`` and ``SI`` stay tied
  low while it is off the chains. A used spare flop that a change put on a
  chain is judged as a scan flop, in the chain lengths, the listing and the
  scan enable rule. Every other spare is left out of those.

A spare is free while all its pins are on its island's tie nets or on none.

Spare flops in a change
~~~~~~~~~~~~~~~~~~~~~~~

A change that adds a flop names the register whose clock it shares. The
mapping looks at the base flops of that register, nearest to the spare
first, and joins the spare flop's ``CLK`` to the clock net of the first one
whose leaf still has a free hop. A free hop lies between two base scan flops
that are both on that leaf, in a chain that no other flop of the same change
has entered. The chains come from the base's listing after the clock tree's
reorder (``reports/5_cts_scan_chains.txt``). Among the free hops of the leaf
the spare takes the one whose detour through it is shortest. It takes the
hop's scan data net on ``SI`` and the next flop's ``SE`` net, and the next
flop's ``SI`` moves onto the spare's ``QN``.

Each added flop therefore lengthens a different chain by one, and no chain
grows by more than one flop (on release 1.2's base the trial's chains held
1,072 and 1,073 flops). A change with more flops than there are chains is
refused (``make eco-map-bad`` holds a case of 17 flops). The stitch rules
still hold for such a hop. Both neighbours are clocked from the same leaf, so
the hop keeps its clock and edge and needs no lockup latch. The hop lies
inside a chain, so the chain ends, the scan ports and pins, the ``fe_clk``
segment and the latches' neighbours stay as they were. ``QN`` drives ``SI`` as
in the other hops, with no inverter between, and the spare is a plain scan
flop, which may follow a synchronizer's first stage.

The mapping writes the trial's own chain listing
(``reports/metal_eco_scan_chains.txt`` in ``ECO_BUILD``), in the format of
the base's. It is the base listing with each new flop in its hop, just
before the flop whose ``SI`` it took over and with that flop's clock
columns, and with the positions and lengths counted again. The mapping stops
if the listing does not give the hop's first flop right before it. This
listing, not the base's, goes to the tester with a trial layout.

``make eco-trial-chains`` runs the chain check on the trial's ``final.def``
against that listing, with the spares of the mapping report as used and 17,152
plus ``ECO_ADDED_REGISTERS`` scan flops (17,152 is the count of the release
1.2 and 1.3 netlists). ``make eco-trial-scan-shift`` runs the shift simulation
of the trial's ``final.odb`` with the same listing. The shift simulation
checks each chain's length and polarity only, so a new flop listed at another
hop of its own chain passes it. The chain check's listing rule catches that
case.

Metal-only ECO
--------------

A metal-only change rewires free spare cells of a signed-off base layout. No
cell is added, removed, moved or resized, so only the metal and via layers
change. A change is written twice: as a patch to the RTL, which gives the
reference, and as a gate-level change file that the mapping reads. The stage
has scripts, targets and a build folder of its own, reads the base build and
writes nothing into it. It never runs or edits the base's hold ECO
(``flow/eco.tcl``), and the base's ``final.def`` and ``7_eco.odb`` are only
read. The tools of each step are given in ``tools/README.rst``.

The trial change of each grade (``eco/trial/change.eco`` and
``eco/trial_1500/change.eco``) names cells of the netlists of release 1.2
(1.35 GHz) and release 1.3 (1.5 GHz). The trial is therefore not run on
release 1.4. Its targets stay in the Makefile, outside ``make signoff`` and
``make ci``, and are run at commit ``bf15469`` on the layouts of those
releases. The unit tests of its scripts run with ``make eco-tests``. The
trial's figures in this section are results on those layouts, each with the
run that made it.

Running a change
~~~~~~~~~~~~~~~~

A change lives in ``eco/<change>/``, with ``rtl.patch``
and ``change.eco``. ``ECO_CHANGE`` names that folder (default ``eco/trial``)
and ``ECO_BUILD`` the change's build folder (default ``build/eco_trial``).
The base is the build named by ``BUILD`` (default ``build/flow``), whose
``7_eco.odb`` and ``final.def`` the stage reads. Note that make brings the
base up to date first, so an edit to a script that the base also reads (such
as ``flow/settings.tcl``) rebuilds the base before the change. The targets run
in this order, and ``make eco-trial`` runs the layout steps up to the timing
and the GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - target
     - step
     - writes, in ``ECO_BUILD``
   * - ``eco-trial-rtl``
     - copies ``rtl/`` and applies ``rtl.patch`` with no fuzz
     - ``rtl/``, ``design.json``
   * - ``eco-trial-synth``
     - synthesis of the patched RTL, and its registers compared with the base
       netlist's (``ECO_ADDED_REGISTERS`` added, default 2, none removed)
     - ``synth/``, ``synth/register_diff.txt``
   * - ``eco-trial-test``
     - the trial's header error bench on the patched RTL
     - ``test_rtl/``
   * - ``eco-trial-map``
     - maps ``change.eco`` onto the base's free spares
     - ``1_map.odb``, ``changed_nets.txt``, ``reports/metal_eco_map.txt``,
       ``reports/metal_eco_scan_chains.txt``
   * - ``eco-trial-global``
     - strips the changed nets' wires into a patched DEF, and routes them
       globally in a scratch design that holds every other net
     - ``2_patched.def``, ``3_scratch_global.odb``
   * - ``eco-trial-route``
     - detailed route and antenna repair in the scratch design, the splice
       into the patched DEF, and the comparison of the held nets with the
       base
     - ``final.def``, ``final.odb``, ``reports/metal_eco_compare.txt``
   * - ``eco-trial-timing``
     - timing of the base (once for all changes on it) and of the change,
       and the ECO report
     - ``timing/``, ``reports/eco_trial.txt``
   * - ``eco-trial-gds``
     - GDS merge of the change
     - ``final.gds``
   * - ``eco-trial-test-routed``
     - the trial's header error bench on the netlist of ``final.odb``
     - ``test_routed/``
   * - ``eco-trial-chains``
     - the chain check of ``final.def`` against the trial's chain listing
     - ``reports/metal_eco_spares.txt``
   * - ``eco-trial-scan-shift``
     - the shift simulation of ``final.odb`` with the trial's chain listing
     - ``scan_shift/``
   * - ``eco-trial-signoff``
     - sign-off of the change (section "Sign-off of a trial")
     - ``build/signoff/eco_trial/`` (outside ``ECO_BUILD``)
   * - ``eco-trial-drc-windows``
     - lists the changed nets that lie in the windows where that sign-off
       ran its DRC deck (``scripts/drc_window_nets.py``)
     - ``reports/drc_window_nets.txt``
   * - ``eco-trial-drc-seeds``
     - further draws of that DRC (``--seed`` 1 to 10) until every window
       that holds a changed net has been judged (``scripts/drc_seed_draws.sh``,
       ``scripts/drc_window_cover.py``)
     - ``build/signoff/eco_trial_drc_seed_N/``, ``reports/drc_seeds.txt``

The change file holds one statement a line. ``gate NAME FUNCTION {PIN REF
...}`` adds a gate, which the mapping puts on a spare, and ``move INST/PIN
REF`` moves a base pin onto a net of the change. A reference is a base net
(``pin:INST/PIN``, read before any change), a net of the change
(``new:NAME``), the clock leaf of the nearest matching flop
(``leaf:REGEXP``) or a chain hop (``scan``). Names are those of the base's
final database, after repair. Each function takes a spare of the same type
first, and else one of these combinations, with the extra inputs on the
island's tie nets:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - function
     - spares, in order of preference
   * - NAND2
     - ``NAND2x1``, ``AOI21x1`` with B low, ``AOI22x1`` with B1 and B2 low
   * - NOR2
     - ``NOR2x1``, ``OAI21x1`` with B high, ``OAI22x1`` with B1 and B2 high,
       ``AOI21x1`` with A2 high, ``AOI22x1`` with A2 and B2 high
   * - AND2
     - ``AND2x2``, ``AO22x1`` with B1 and B2 low
   * - OR2
     - ``OR2x2``, ``AO22x1`` with A2 and B2 high
   * - buffer
     - ``BUFx4``, ``HB4xp67``
   * - inverter
     - ``INVx2``, ``XNOR2x1`` with B low, ``XOR2x1`` with B high, ``AOI21x1``
       with A2 high and B low, ``AOI22x1`` with A2 high and B1 and B2 low
   * - any other
     - the same type only (XOR2, XNOR2, HB4, AOI21, OAI21, AOI22, OAI22,
       AO22, the scan flop and the clock gate)

Each gate goes to the free spare nearest the place its neighbours pull it to,
among the spares within the 40 um mapping reach of all its points. A gate
line may end in ``island iNNN``, which binds the gate to that island where
timing wants a group of gates side by side. The reach still applies, and the
gates are mapped in the order of the file, so bound gates come first. The
mapping lifts ``dont_touch`` for each edit and sets it again, and a used gate
stays ``dont_touch``.

What the stage checks
~~~~~~~~~~~~~~~~~~~~~

* The change's synthesis has exactly the registers of the base netlist plus
  the expected number, and none removed.
* The mapping refuses a gate with no free spare of its function within reach
  of all its points, and a function that no spare serves, and then writes no
  database. ``make eco-map-bad`` runs four bad cases (a NAND2 whose output
  must reach a pin about 150 um away, a NAND3, a NAND2 bound to an island
  60 um away, and 17 flops for 16 chains) and fails unless each is refused
  with its reason.
* The changed nets are routed from M2 up to a top layer set by grade: M5 at
  1.35 GHz and M7 at 1.5 GHz. On release 1.2's base the held nets' V6 cuts
  stand as close as 0.13 um apart near x = 75 um, and two trials routed on
  M2 to M7 left the same V6 cut spacing violation there against a held via,
  which the router cannot move. On release 1.3's base the wider M5 straps
  crowd M4 around the header error counter, and M2 to M5 left 148 router
  violations where M2 to M7 left none.
* A global route that overflows, router violations, and antenna violations
  left after three rounds of metal jumpers and rerouting stop the stage.
  Antennas are mended with jumpers only, since no cell may be added.
* The splice must repeat the patched DEF's connections for each changed
  net, and the final DEF must read back byte for byte.
* Outside its nets section the final DEF equals the base's, and each net
  outside the change is byte for byte as in the base, with no base net lost
  (``scripts/check_held_nets.py``).
* The base and the change are extracted as sign-off extracts them and timed
  in functional and shift mode at SS, TT and FF, each layout, mode and corner
  in a session of its own.

The ECO report (``reports/eco_trial.txt``) gives the routing figures (nets
rerouted, router and antenna violations, unrouted nets, held nets and those
differing, the longest new net, the route times), the spares used by type and
island with the mapping report, the worst setup and hold of each clock group
from base to change, the floors, and every endpoint whose slack moved by more
than 0.1 ps. The floors are those of sign-off, +30 ps of setup at SS and
+7.5 ps of hold at each corner, in both modes. The step fails on a violation,
on changed held wiring or on a missed floor, and the report stays in place.

``make ci`` runs ``check-spares`` on the base it builds. The mapping's bad
cases and the trial's steps are not part of it.

Sign-off of a trial
~~~~~~~~~~~~~~~~~~~

A trial is signed off by a sign-off run on ``signoff/eco_trial.toml``, with
an output folder of its own (``--out``), so that it never overwrites the
base's sign-off in ``build/signoff/full``. The configuration takes the
design, the synthesized netlist, the DEF and the GDS from
``build/eco_trial``, so a change in another build folder needs a copy of it
with those paths. The equivalence check there proves the mapped layout
against the synthesis of the patched RTL. The layout is frozen against the
base's ``build/flow/final.def``: the ports, the base layers, the placement,
the pins, their order and the outline must stay as they are. No layer is held
under the others, since the change may reroute on every metal and via layer.

The DRC of a sign-off runs the deck on a draw of the die's windows only (107
of the 532), so a changed net can lie wholly outside it. We therefore draw
again with ``make eco-trial-drc-seeds``. Each seed from 1 to 10 is a DRC-only
run into ``build/signoff/eco_trial_drc_seed_N`` (the grade's suffix follows
``eco_trial``), and the loop stops as soon as the base sign-off and the seeds
so far have judged every window that holds wiring or a pin of a changed net.

The die is cut into equal windows of at most 10 um a side, counted in columns
and rows from its lower left corner. On prs_engine these are 28 by 19 windows
of 9.92 by 9.75 um, not a grid of 10 um. Each judged window is placed on that
grid from the metal of its clipped GDS, which reaches about 0.6 um past the
window and further where a wide shape crosses its edge.

``reports/drc_seeds.txt`` gives each draw's DRC verdict, its items and its
windows, and then the windows and the nets that no draw judged. The target
fails when a draw's DRC does not pass, when a draw's report or window files
are missing or were made from another DEF or GDS, and when a window of a
changed net is left unjudged after the last seed. On the 1.35 GHz trial of
release 1.2 a draw took 37 minutes at ``-j 4`` (4 of them in the comparison
of the GDS with the database, which each seed repeats, and 31 in the deck)
and left 1.6 GB in its folder.

What the trial showed
~~~~~~~~~~~~~~~~~~~~~

The 1.35 GHz trial change stops ``HEADER_ERRORS`` at 0xFFFF and reads a sticky
overflow bit as its bit 16. On release 1.2's base the enable and hold terms
into the counter have only 47 ps of setup slack at SS, and the nearest islands
lie 12 to 25 um from the counter, so a gate in series with them costs more
than the 17 ps above the floor. The committed change therefore stops the
counter through its increment: a registered full flag, set on a header error
at 0xFFFE, masks q0 at the root of the carry chain and in bit 1's increment
and turns bit 0's increment into q0.

In run eco-trial-r1 (inside the record run signoff-r7) its 30 gates and 2
flops went onto spares of 8 islands, 14 of them bound to island i012 beside
the counter, with the farthest point 37.9 um from its spare. The chain's root
takes the counter flop's own complement and the full flag into a NOR2 (an
AOI21 with A2 high), one stage from the flop. The two flops joined two
different chains. 74 nets were rerouted with no router or antenna violation,
and all 93,105 held nets stayed byte for byte as in the base. The stage's
own timing met every floor, functional setup at SS at +31.5 ps. The behaviour
run on the routed trial passes (65,537 header errors read 0x0001FFFF).
Its sign-off ran frozen, equiv, rtl and the timing, layout, decks and
function groups, and every one of its 24 checks passed (SIGNOFF PARTIAL, the
verdict of a run with ``--only``): no cell added, removed, moved or resized,
74 nets rerouted, functional setup at SS +32.1 ps and hold +9.2 ps at FF.
Its DRC deck judged 107 of 532 windows, which hold 54 of the 74 rerouted
nets; the 20 others, around islands i012 and i020, were not judged by it.
Four earlier structures missed setup at SS (-38.0 to -3.8 ps); run
eco-trial-r1 lists them and what limited each.

Estimates
---------

The SRAM macros have typical-corner views only, and the SS and FF timing
views reuse them with 10% of derate. Every figure that rests on those views is
an estimate: paths through the macros in the timing models, the macros'
power, and the IR drop.
