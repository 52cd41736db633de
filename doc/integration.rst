Integration notes
=================

``prs_engine`` is handed over as one hard block on the seven-layer ASAP7 stack
(M1 to M7). ``make handoff`` writes the views into ``build/flow/handoff/`` from
the routed database of the ECO stage.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``prs_engine.gds``
     - layout, cells merged, SRAMs as their abstracts
   * - ``prs_engine.lef``
     - abstract on M1 to M7, occupied layers blocked over the die
   * - ``prs_engine_slow.lib``, ``prs_engine_fast.lib``
     - timing models at SS and FF, each written in a session that held its
       own corner alone
   * - ``prs_engine.v``
     - routed netlist, taps included
   * - ``prs_engine.spef``
     - parasitics extracted from the routed layout
   * - ``prs_engine_func.sdc``, ``prs_engine_shift.sdc``
     - block constraints of both modes
   * - ``prs_engine_model.sdc``
     - the functional constraints without the inputs' driving cell, as the
       timing models were written

The die is 277.83 x 185.22 um. Every figure that rests on the SRAM models is
an estimate, because those models are typical only.

Supplies
--------

VDD and VSS enter only through the M7 straps, which run north to south and end
on the north and south edges. The chip must reach every strap at both ends.
The block's static IR drop is computed with those ends as the only sources, so
the chip's own drop up to the strap ends comes on top of it and shares the 3%
budget with it.

Clocks and resets
-----------------

``core_clk`` (740 ps) and ``fe_clk`` (4.069 ns) enter on the south edge and are
asynchronous to each other. ``rpt_clk`` leaves on the east edge with the report
link and is the half-rate clock that times it. In shift mode the tester drives
one 100 MHz clock into both clock ports, with ``scan_en`` high. The fe_clk tree
is delayed inside the block to arrive with the core_clk tree, so the two ports
must be driven from one point in shift mode.

Both resets are active low and asynchronous at the port, and each must stay
low for at least 8 ``fe_clk`` cycles. After every reset the sender starts with
a one-beat NULL packet (``doc/interface.rst``, section Resets).

Port budgets
------------

Outside delays are given against the mean clock arrival at the port registers,
except the report link, which is timed against ``rpt_clk`` at its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input and output delay, most
   * - ``ing_*``
     - func
     - fe_clk
     - 1.83 ns
   * - ``rpt_*``
     - func
     - rpt_clk at the pin
     - 0.74 ns
   * - ``scan_*``
     - func
     - core_clk
     - 0.37 ns
   * - every data port
     - shift
     - scan clock
     - 3.0 ns

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output
with 5 fF of load. Every port but the two clock inputs has a buffer beside its
pin.
