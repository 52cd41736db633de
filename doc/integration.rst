Integration notes
=================

``prs_engine`` is handed over as one hard block on ASAP7 cut to seven metal
layers (M1 to M7), with a die of 277.83 x 185.22 um. Nothing of the chip may
route over it, and its supplies are reached only at the ends of its M7 straps.
``make handoff`` writes every view into ``handoff/`` of the build folder from
the routed database of the ECO stage, which is the layout whose DEF and GDS
sign-off judges. The manifest in that folder gives each file with the commit
and the run that made it (``RUN``, default ``local``).

The figures below are those of release 1.1. They come from run signoff-r5, a
``make signoff`` from a clean checkout of commit 86fc48a, whose hand-off step
wrote the files named here.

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
from ``prs_engine.lef`` of run signoff-r5. Positions are along the edge, from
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
     - 18.4 mV, 2.62% (estimate)
     - 87%
   * - VSS
     - 14.4 mV, 2.06% (estimate)
     - 69%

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
at the pin. On the routed layout at SS the block meets them with 134.4 ps of
setup and 224.7 ps of hold slack from ``rpt_ready``, and 355.8 ps of setup and
62.0 ps of hold slack to ``rpt_valid``, ``rpt_last`` and ``rpt_data`` (run
signoff-r5, ``model_comparison.txt``). Hold at FF is judged by sign-off.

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
file therefore gives the block's own port slack at its corner. At SS and in
shift mode every port group's worst setup and hold slack equals that of the
block's SDC within 0.001 ps. The reference arrivals were:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, early to late
     - TT
     - FF
   * - ``fe_clk``
     - 318.7 to 362.5 ps
     - 237.0 to 269.1 ps
     - 188.8 to 213.8 ps
   * - ``core_clk``
     - 303.5 to 353.3 ps
     - 228.6 to 264.7 ps
     - 185.7 to 215.8 ps
   * - scan clock
     - 303.2 to 353.1 ps
     - 228.8 to 264.0 ps
     - 185.6 to 215.2 ps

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
with the routed block under its own SDC, port group by port group, and fails
if the model reads a group's worst slack more than 5 ps better or more than
25 ps worse than the block. An optimistic model hides a miss at the top, and
5 ps covers the error of interpolating the model's tables. The model is
allowed to be pessimistic up to 25 ps because of the report link (below). Run
signoff-r5 gave, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup, block
     - setup, model
     - hold, block
     - hold, model
     - verdict
   * - ingress inputs
     - 1855.6
     - 1855.6
     - 34.2
     - 34.2
     - pass
   * - ingress outputs
     - 1899.2
     - 1898.6
     - 168.0
     - 167.7
     - pass
   * - report inputs
     - 134.4
     - 134.5
     - 224.7
     - 205.5
     - pass
   * - report outputs
     - 355.8
     - 334.9
     - 62.0
     - 41.3
     - pass
   * - scan inputs
     - 66.3
     - 68.9
     - 49.3
     - 46.1
     - pass
   * - scan outputs
     - 75.2
     - 71.9
     - 92.7
     - 95.5
     - pass
   * - reset inputs
     - 615.3
     - 904.5
     - none
     - none
     - not judged

Two limits of the models show here:

* The report link reads about 19 to 21 ps more pessimistic in the model, but
  for setup from ``rpt_ready``, where the two agree within 0.1 ps. The
  block takes a reconvergence credit between the ``half_clk`` launch and
  ``rpt_clk`` at the port, whose paths share the ``core_clk`` tree up to the
  two gates. The model holds these as separate arcs and cannot give the
  credit.
* The reset ports read 289 ps better in the model. Their bound ignores clock
  latency, but the model's arcs at the reset synchronizers carry the block's
  own clock latency. The row is shown and not judged, and the reset ports
  have no hold check. Paths from the reset ports must be timed with the
  block's own SDC and netlist, where they meet the 740 ps bound with 615.3 ps
  to spare.

Scan
----

The block has 16 scan chains of 1,072 flops (17,152 in all), stitched by
location after global placement. Every chain begins and ends on a ``core_clk``
flop, so in functional mode every scan port is timed against ``core_clk``
alone. The 170 ``fe_clk`` flops form one segment inside chain 0, with a lockup
latch (``scan_lockup_0_0``, ``scan_lockup_0_1``) on the way in and on the way
out. The three flops with an asynchronous clear take their scan input through
a multiplexer, and their clear is held off while ``scan_en`` is high. The
tester drives one 100 MHz clock into both clock ports, holds ``scan_en`` high
and both reset ports high while the chains shift. ``scan_en`` also holds every
clock gate open. A chain load takes 1,072 shift cycles, 10.7 us at 100 MHz.
In functional mode ``scan_en`` must be held low, and the scan ports carry no
meaning. ``scan_out`` is tied low in the RTL and driven by the last flop of
each chain in the layout.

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

Estimates
---------

The SRAM macros have typical-corner views only, and the SS and FF timing
views reuse them with 10% of derate. Every figure that rests on those views is
an estimate: paths through the macros in the timing models, the macros'
power, and the IR drop.
