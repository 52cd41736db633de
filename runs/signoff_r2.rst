Run signoff-r2: second whole sign-off run, stopped in drc
=========================================================

``signoff run signoff/prs_engine.toml -j 4 --record`` on the layout of run
final-1 (RTL of 3277db4, flow of dba7fff). It was stopped after 72 minutes,
when the drc check had finished 20 of its 107 windows. With fill in every row
a window took about 2.5 minutes, and at four cores, shared with the gate-level
simulations and the timing sessions, the check alone would have needed about
three and a half more hours. The run was started again with ten cores as
signoff-r3. Its report was not written, so these lines come from its log.

Results
-------

::

    PASS  lock, size, structure, design, placement, crossings, bench, lvs,
          grid, coverage, equiv, electrical, parasitics, corners, power, rtl,
          exceptions, constrained, clocks, sdc
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.012056 ns (at least 0), scan_in[1] to
          u_clocks.u_core_port_fe_sync.stage1_q$_DFF_P_/SI; 2 of 37072 endpoints
          miss, by 0.02377 ns in all

Every failure of signoff-r1 is gone: lvs finds every n-well tied, every port
has a buffer, shift-mode hold passes at SS, TT and FF, and the scan port
budgets pass the constraint check. ir, drc, gatesim, routing, macros,
mutants, goals, record, faults and levels did not report.

The new miss
------------

The two failing endpoints are the scan inputs of the first flops of chains 0
and 1, which lie on the fe_clk tree (``u_fifo.beat_data_q[15]`` and the first
stage of ``u_clocks.u_core_port_fe_sync``)::

    0.2916 ^ u_phase.u_tracker.ref_rate_reg[19][13]$_DFF_PP_/CLK   (mean arrival)
    0.3700   0.6616 v input external delay
    0.0195   0.6854 v input7501/Y (BUFx12f_ASAP7_75t_SL)
    0.0335   0.7189 v eco_hold_235932/Y (BUFx2_ASAP7_75t_L)
    0.0214   0.7403 v eco_hold_335933/Y (BUFx2_ASAP7_75t_L)
             0.7400 max_delay, 0.7283 with the setup time
            -0.0121 slack (VIOLATED)

In functional mode the scan ports are timed against core_clk, so a path from
a scan input into an fe_clk flop is a core-to-front-end crossing with a bound
of 740 ps. The bound ignores clock latency, but the ports' delay is given at
the mean arrival of the core_clk registers, which adds 0.29 ns, and the two
hold buffers of the ECO stage at these scan inputs take most of what is left.
The flow's own summaries had not shown it, since they gave slack per clock
and these paths form the group of the max-delay exceptions. The stage
summaries now have a ``max_delay`` line, which read -9.5 ps on this layout
and which the flow gate judges.

A smaller budget of 0.30 ns was tried (run fix-1). Synthesis gave the same
netlist, but placement changed, the ECO stage then needed 31 hold buffers, 4
of them at one of these scan inputs, and the same two paths missed by 21.4 ps.
The budget of 0.37 ns stays, and the miss is listed in ``signoff/pending``.
