Run signoff-r1: first whole sign-off run
========================================

``signoff run signoff/prs_engine.toml -j 4`` on the routed layout of the RTL at
88a1a47 (route stage, no fill, no ECO). The run was stopped after 97 minutes,
while the drc check was on its 34th window of 107, once every other check but
gatesim, mutants, goals and record had reported. Its report was not written,
so these lines come from its log.

Results
-------

::

    PASS  placement, size, structure, grid, design, crossings, coverage, equiv,
          parasitics, corners, bench, power, macros, rtl, exceptions, constrained,
          clocks, routing
    FAIL  lvs          6 of 7 items passed
          fail wells: 14103 n-wells reach no tap (fill every row)
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between:
          core_rst_n, fe_rst_n, ing_valid, rpt_clk, scan_in[0]
    FAIL  slack        30 of 36 items passed
          fail hold/shift/SS: -0.099994 ns, u_fifo.wr_gray_q[0] to
          u_fifo.u_wr_gray_sync.stage1_q[0]; 9 of 37064 endpoints miss
          fail output_hold/shift/SS: -0.035667 ns, u_fifo.ing_ready to ing_ready
          (the same at TT and FF)
    FAIL  sdc          19 of 21 items passed
          fail input_delay/func: scan_in[*]: [0, 0] ns against the mean clock
          arrival at SS (max above 0); the same for output_delay of scan_out[*]
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.76 % (at most 3), 33.3 mV at u_fifo.u_ram.u_macro
          fail drop/VSS: 4.0067 % (at most 3), 28 mV at u_fifo.u_ram.u_macro

Every functional-mode slack item passed at SS, TT and FF.

Causes and fixes
----------------

* Wells. The flow placed no filler cells, so every gap in a row broke its
  n-well between taps. The routing stage now fills every gap with LVT and SLVT
  fillers after detailed routing (commit ea8c87a).
* Port buffers. The flow never buffered its ports, and only ports that repair
  happened to buffer had one. Placement now puts a BUFx4 at every port but the
  clock inputs, after the scan chains are stitched (commit 5485faf).
* Shift-mode hold. In shift mode one scan clock drives both clock ports, and
  the fe_clk tree (170 registers, 150 ps at SS) reached its flops 174 ps before
  the core_clk tree (324 ps), so the FIFO's pointer synchronizers, the port
  closing synchronizer and ``ing_ready`` missed hold. The clock tree stage now
  delays the fe_clk tree at its port to within 10 ps of the core_clk
  registers' mean (commit f45a36b), and an ECO stage on the routed database
  puts delay buffers at each endpoint that still misses hold in shift mode
  (commit e50caf1). A first ECO that ran the repair command under the shift
  constraints inserted 2,276 buffers for 29 endpoints and left core_clk
  -146.5 ps at SS in ``u_fifo``, so the ECO inserts its buffers one endpoint
  at a time and stops if more than 40 endpoints miss.
* Scan port budgets. The functional constraints timed the scan ports with no
  outside delay, which sign-off reads as a budget of zero. They now keep half
  the core period (0.37 ns) outside, as the report link does (commit c0fac57).
* IR drop. Sign-off adds ``power.macro_mw`` to each macro's Liberty power at
  the workload, so the FIFO drew 5.43 mW (4.43 from Liberty), each store bank
  6.67 mW and each profile bank 2.24 mW, 101 mW in all against 60 mW in the
  power check. The worst drop is at the FIFO, at the west edge half-way between
  the two rows of feed points. The requirements give 3.0, 2.0 and 1.0 mW as
  the macros' power for IR. This is listed in ``signoff/pending``.

What the drc check had found in its first 34 windows before it was stopped,
by rule (rules that stock blocks also break are not judged): V2.M3.AUX.2
59,098, V4.M5.AUX.2 38,573, V5.M6.AUX.2 34,845, GATE.S.1 8,015, M4.S.5 3,866,
V6.M7.AUX.2 3,056, LIG.S.4-5 2,409, M5.S.5 1,288, M5.W.2 159, V0.S.1 109,
M4.S.3 32 and M4.S.4 28, all of them stock rules, and outside them GCUT.AUX.1
117, M4.W.5 48, M2.A.1 10, V1.M2.EN.2 8, M6.W.5 2 and M3.A.1 2. The GCUT.AUX.1
markers lie in gaps that the fill now closes. gatesim, mutants, goals and record did not
report.
