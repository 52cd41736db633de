Run place-r1: timing repair at placement
========================================

The placement stage had design repair only, and core_clk missed by 54.9 ps at
the slow corner (place-r0). We added ``repair_timing -setup`` after
``repair_design``, with the slow and fast libraries loaded as the ``slow`` and
``fast`` corners, and detailed placement after it.

Failing paths before repair
---------------------------

The worst paths of place-r0, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - start and end
     - cells
     - slack (ps)
     - cause
   * - u_profile
     - ``occasion[113]`` to ``profile_data[32]``
     - 9
     - -54.9
     - a select buffered in a chain of three to about 100 loads, then two single loads over 16 and 19 fF of wire (147 and 145 ps)
   * - u_ingress
     - ``u_parser.state[2]`` to ``u_descrambler.data[14]``
     - 24
     - -35.3
     - full-adder chain behind the parser state, logic depth
   * - u_ifft
     - ``ifft_wdata[512]`` to ``big13``
     - 14
     - -30.3
     - OR of 64 magnitude compares over all written words, logic depth
   * - u_ifft
     - ``pass_index[0]`` to ``ifft_wdata[735]``
     - 13
     - -21.1
     - pass index fans out to every write multiplexer (fanout 22 after buffering)

Sizing, buffering and Vt swaps are enough for all of them at placement. In
place-r1 repair started from -90.5 ps (33 endpoints, the twiddle table reads
of lane 0 worst) and ended with every clock met.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-r0
     - place-r1
   * - core_clk WNS / TNS at SS (ps)
     - -54.9 / -591.1
     - met / 0
   * - half_clk WNS (ps)
     - -1.6
     - met
   * - SLVT share of cells
     - 8.5%
     - 9.6%
   * - placed instances without macros
     - 108,011
     - 108,344

Trial route
-----------

The new trial global route (adjustment 0.5 on M2 to M7) told a different
story. Its wires are 1.47 m long against 0.87 m of placed HPWL, and core_clk
reads -158.7 ps on them (470 endpoints). With the seven clock nets that have
over 200 sinks left out, since no tree is built yet, it still read -172.8 ps. The tightest area, at (95.8, 183.5) um, was 143% of
what detailed routing can fill, and 2.8% of the die was above 100%::

    M6              551333        386135           70.04%             7 /  0 / 30709
    Total          3415141       1982139           58.04%            24 / 12 / 51658

No gcell edge lacks a real track, but the overflow of the reduced capacity sits
over the store banks on M6. place-r3 follows that up.

Not checked
-----------

Hold is not repaired here. With ideal clocks it reads -12.7 ps at the fast
corner, which means little before the clock tree is built.
