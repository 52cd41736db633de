Run place-r5: setup margin for the twiddle table reads
======================================================

place-r4 is place-r3's flow on the RTL at 15bebbb, where the IFFT write
network and the profile unit's read-out had been rebuilt. The two runs are the
same up to timing repair. Before it the placement read -29.5 ps on core_clk
(u_store, u_profile) and -97.3 ps on half_clk
(``u_config.u_formatter.rpt_data``). In place-r4 repair met every clock at
placement, with 12.7% SLVT. The trial route still missed core_clk by 28.2 ps,
and only on the twiddle table reads::

    u_profile.u_twiddle.first_magnitude[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  681.22  709.38  -28.16 (VIOLATED)
    u_profile.u_twiddle.second_magnitude[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  687.82  699.93  -12.11 (VIOLATED)
    u_ifft.lanes[0].u_twiddle.second_magnitude[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  691.53  698.10   -6.57 (VIOLATED)

Each such path runs from the angle register through the address decode of the
1,025-entry table (fanouts of 14 to 16, up to 18.5 fF) and a multiplexer tree,
16 cells in one cycle. The decode nets are long, and the trial route's wires on
them are longer than the placement estimate. place-r3 and its rerun had shown
losses of 17 to 42 ps, mostly on the same paths.

We gave setup repair 30 ps in hand (``setup_margin``), which covers the loss
seen. The placement still reports the slack against the plain clock.

.. list-table::
   :header-rows: 1

   * - figure
     - place-r4
     - place-r5
   * - core_clk WNS at SS, placement (ps)
     - met
     - met
   * - core_clk WNS / failing endpoints on the trial routes (ps)
     - -28.2 / 13
     - met / 0
   * - half_clk, rpt_clk, fe_clk on the trial routes
     - met
     - met
   * - SLVT share of cells
     - 12.7%
     - 13.0%
   * - placed instances without macros
     - 108,474
     - 108,442
   * - overflow of the reduced capacity (tracks)
     - 56,374
     - 56,210
   * - tightest area, of what detailed routing can fill
     - 99%
     - 102%

The margin costs about 0.3 points of SLVT. The twiddle table reads stay the
paths with the least slack once wires are real. Splitting the table read over
the two cycles that the table has before its result is used would take them
out of reach of routing, and is an RTL change.

Not checked: hold (ideal clocks read -13.0 ps at the fast corner), the clock
tree and detailed routing, which the flow does not reach yet.
