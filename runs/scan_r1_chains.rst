Run scan-1: scan chains stitched after global placement
=======================================================

The 17,150 scan flops are stitched into 16 chains between global and detailed
placement (``flow/scan_stitch.tcl``, called from ``flow/place.tcl``). The
flops are cut into 16 vertical strips of equal count from west to east, and
chain i runs up the west half of strip i and down its east half in bands of
about 2.4 um, so that both ends lie near the south edge. The scan pins, which
the floorplan had placed before any chain existed, are placed again on the
south edge below the chain ends, west of the stretch of the profile banks.
The run was made with LANES = 2 in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - lockup latches
   * - 0
     - 1,072 (170 on fe_clk first, then 902 on the core_clk tree)
     - ``scan_lockup_0``
   * - 1 to 13
     - 1,072 each
     - none
   * - 14, 15
     - 1,071 each
     - none

Every fe_clk flop (``u_fifo`` and ``u_clocks``) lies in the westmost strip, so
chain 0 is the only one that passes between the two clock trees, once. No
chain ends on a synchronizer's first stage and no lockup latch follows one.

Findings
--------

* Synthesis ties the test enable of the 993 clock gates that it infers to a
  tie-low cell. Only the seven gates of the RTL had ``scan_en``. The stitch
  step moves the 993 to ``scan_en``, or the flops behind them would not shift.
* ``scan_out`` is driven through a buffer from a tie-low cell in the
  synthesized netlist. The buffer is kept as the port's driver and takes the
  last flop of its chain as input.
* In the first try the flop after ``scan_lockup_0`` was a half_clk register in
  ``u_config``. The functional constraints bound fe_clk to core_clk only, so
  the path from the latch was timed as a synchronous path between fe_clk and
  half_clk, over the closest edges of their periods, and read -115.1 ps::

      scan_lockup_0/CLK (DLLx2_ASAP7_75t_SL)   clock fe_clk (fall edge)
      u_config.u_queue.tokens[11][2]$_DFFE_PP_/SI   -115.12   slack (VIOLATED)

  Timing repair had spent SLVT on it (17.7% of the cells against 13.2%). The
  segment after a lockup latch now starts with a flop on core_clk itself
  (``u_ifft.lanes[0].u_twiddle.first_magnitude[2]``), which the bound of 740
  ps covers. The path reads 647.5 ps of slack.
* ``scan_en`` drives 17,150 flops and 1,000 clock gates. After design repair
  it has a tree of 396 buffers and inverters with a fanout of 67 at most. Its
  longest branch is 16 buffers deep, 727 ps at the slow corner, and the worst
  slew at an SE pin is 125.8 ps against the library's 320 ps.

Results
-------

The placement before stitching is identical to lanes-2 (same HPWL, slack and
instance count), so the trial route figures of lanes-2 stand for it.

.. list-table::
   :header-rows: 1

   * - figure
     - lanes-2, no chains
     - scan-1
   * - core_clk / half_clk WNS at SS, placement (ps)
     - 44.3 / 125.5
     - 42.5 / 110.8
   * - core_clk hold at FF, ideal clocks (ps / endpoints)
     - -14.8 / 273
     - -12.5 / 235
   * - SLVT share of cells
     - 13.17%
     - 13.05%
   * - placed instances without macros
     - 95,792
     - 95,055
   * - cell area (um2)
     - 13,691.9
     - 13,669.6
   * - HPWL after detailed placement (um)
     - 828,514
     - 846,836 (+2.2%)
   * - trial route wire length (um)
     - 1,186,291
     - 1,214,616 (+2.4%)
   * - trial route overflow of the reduced capacity (tracks)
     - 57,906
     - 61,362
   * - trial route core_clk WNS at SS (ps)
     - 8.5
     - 13.2

The chains take about 29 mm of wire by the placer's distances, flop to flop
and to the pins. The placed instance count falls by 737: the tie-low cells
that repair copied for every inferred clock gate are gone (68 copies against
1,063), and the ``scan_en`` tree and timing repair add buffers (1,175 in
timing repair against 847).

Shift simulation
----------------

``make scan-shift`` writes the placed database as a netlist and shifts a
pattern through all 16 chains in the simulator, at 100 MHz on both clock
ports with ``scan_en`` high. It checks 1,073 or 1,074 bits at each
``scan_out``, from the clock that equals the chain's length on, against the
bit that entered, inverted for a chain of odd length, since SDFH keeps its
scan input inverted. It passed in 11 s of simulation::

    scan shift: chain 0, 1072 flops, 1073 bits checked, 0 wrong
    scan shift: chain 15, 1071 flops, 1074 bits checked, 0 wrong
    scan shift: pass, 16 chains, 17150 flops, 2144 clocks

Two copies of that netlist were broken on purpose and failed. In the first,
the 500th flop of chain 5 (``u_store.bank[2].wdata[21]``) takes its own QN as
scan input::

    scan shift: chain 5, first wrong bit after 1072 clocks: scan_out x, expected 0
    scan shift: chain 5, 1072 flops, 1073 bits checked, 1073 wrong

In the second, the 502nd flop of chain 5 takes the 500th flop's QN, which
leaves a chain of 1,071 flops where 1,072 are expected::

    scan shift: chain 5, first wrong bit after 1073 clocks: scan_out 0, expected 1
    scan shift: chain 5, 1072 flops, 1073 bits checked, 535 wrong

The chain part of ``scripts/check_floorplan.py`` passes on the placed DEF::

    PASS  chain balance: 1071 to 1072 flops a chain
    PASS  lockup latches: 1 crossings between clock trees, each through a lockup latch
    PASS  scan enable: 18150 scan flops and clock gates on scan_en through 396 buffers and inverters, fanout 67 at most

On the DEF from before stitching it failed ``scan chains``, ``chained flops``
and ``scan enable`` (993 clock gates not on ``scan_en``).

Open and unchecked
------------------

* The functional constraints give the scan ports no delay, so ``check-flow``
  fails with 32 unconstrained endpoints: the 16 ``scan_out`` ports and the
  scan input of the first flop of each chain. A trial of the same flow with
  these lines at the end of the functional SDC passed ``check-flow`` (26
  passed, 0 failed), with core_clk at 42.5 ps and half_clk at 131.4 ps::

      set scan_edge [at_mean_arrival core_clk]
      set_input_delay {*}$scan_edge 0 [get_ports {scan_in[*]}]
      set_output_delay {*}$scan_edge 0 [get_ports {scan_out[*]}]

  It leaves seven hold misses of up to 10 ps from ``scan_in`` into half_clk
  flops with ideal clocks, for hold repair after the clock tree.
* The sign-off structure and crossing checks were run on the placed DEF, with
  the project's sign-off configuration pointed at this build folder and the
  lockup latch listed as an allowed latch (``scan_lockup_*``), not on a routed
  design. Structure passed (7 of 7) and crossings passed (8 of 8), among them
  the reset handshake synchronizers in ``u_clocks`` and the Gray pointer
  synchronizers, whose first stages sit inside chain 0. That check does not
  search shift mode.
* Shift-mode timing and hold on the chains after the clock tree were not run
  here.
* The order inside a strip is a plain band snake. A local improvement of the
  order was not tried. Bands of 1.2 to 1.8 um would shorten the chains by
  about 1.5 mm of the 29 mm.
