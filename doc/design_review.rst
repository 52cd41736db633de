Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second set of cases came from a later reading of
the plan. Each finding below has its failing case, its severity, the fix that
the plan and the specification now carry, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A butterfly with a 45-degree twiddle grows a component by 1 + sqrt(2);
       a previous peak of 16,000 gives 38,627 and wraps, and halving a peak of
       32,767 still gives 39,553.
     - high
     - Each pass shifts by 0, 1 or 2 bits from the previous pass's largest
       component (2 at 2^14, 1 at 2^13), bounding outputs below 19,777; the
       exponent is 6 bits (ingress shift up to 15 plus 26).
     - model check of full-scale 45-degree inputs against a floating-point
       transform; bench run ``test=fullscale``
   * - R2
     - Reset synchronizers of the block and of the DSP subsystem can resolve a
       cycle apart, so the half-rate phases differ and report beats are lost
       or doubled.
     - high
     - The half-rate clock is forwarded as ``rpt_clk`` from a second gate with
       the divider's enable, and the report link is timed against it at the
       pins. No pulse crosses between core_clk and half_clk.
     - sign-off timing of ``rpt_*`` against ``rpt_clk``; bench run
       ``test=core_reset`` (release on each core phase)
   * - R3
     - Descrambling and repetition combining exceed 16 bits, and occasions of
       different exponents are added with unequal weight.
     - high
     - A configured ingress shift counted into the exponent; per-stream
       profile exponent and maximum, with alignment and a joint halving.
     - bench run ``test=fullscale``
   * - R4
     - With bit-reversed storage the last beat of one symbol and the first of
       the next hit one word (172 PRBs, comb 12: bins 2,049 and 1), and a
       backlog drains one beat a cycle, so a read can come before the earlier
       write-back.
     - high
     - The ingress unit compares each read with the words in its
       read-modify-write pipeline and stalls on a match.
     - model sweep of every bandwidth, comb size and offset order; bench run
       ``test=r4_hazard``; an assertion on stale writes
   * - R5
     - A reset of one domain in mid-packet lets a beat in while the logic
       behind the port is in reset, and framing is lost.
     - high
     - Reset entry drops ``ing_ready`` first; ``ing_last`` crosses with the
       data; the parser discards to the next ``ing_last`` after a reset or an
       error; a front-end reset aborts the occasion in flight.
     - bench runs ``test=core_reset`` and ``test=fe_reset``; bench assertion
       on beats accepted in reset
   * - R6
     - A phase-only unwrap loses whole cycles: 0.70 cycle in 20 ms at 10 ppb,
       2.6 cycles in 160 ms at 1.4 m/s.
     - high
     - Per-stream phase, rate and cycle count, time from the header, unwrap
       against the prediction, slip flag above a quarter cycle.
     - bench run ``test=phase_steps``
   * - R7
     - With nothing above M7, the grid can be fed only at the block's edges,
       and M7 alone at its 30% share drops 19 to 24 mV against 21 mV.
     - high
     - M7 straps run north to south and are fed at their ends in the IR
       analysis; heavy M5 straps; the grid is sized by an IR run at the
       floorplan.
     - IR run at the floorplan; sign-off ``ir`` with sources at the strap ends;
       our strap-share check
   * - R8
     - Synthesis cannot count placed instances, so LANES cannot be chosen from
       the synthesized count.
     - medium
     - LANES is set from the placed instance count, fill excluded.
     - sizing record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Forcing the divider gates open in reset makes half_clk and rpt_clk run
       at 740 ps while the DSP subsystem's report registers, timed at
       1.48 ns, keep running.
     - high
     - The divider gates are never forced open. The phase register toggles
       through reset and is cleared for one cycle when the core reset is
       released, so one half-rate period there lasts three core cycles and
       none is shorter than two; the half-rate reset is held over three
       half-rate edges.
     - assertion on the half-rate period in ``u_clocks``; bench run
       ``test=core_reset``; ``rpt_clk`` periods in ``make check-reset-x`` and
       ``make check-reset-x-netlist``
   * - S2
     - The phase removed by derotation was not returned to the tracker, so a
       stream advancing 10.2 cycles per occasion was booked as 10.0 without a
       slip flag.
     - high
     - Derotation by a per-stream reference ramp; the removed phase travels
       to the phase unit and is added to the measured angle.
     - bench run ``test=phase_steps``
   * - S3
     - The slot number alone repeats every frame, so occasions 160 ms apart
       show no elapsed time and two cycles are lost.
     - high
     - The RE block header carries the system frame number and the slot; the
       elapsed time is taken modulo 1,024 frames.
     - bench run ``test=phase_steps``
   * - S4
     - Aligning a stronger occasion to a smaller stored exponent overflows:
       exponent 4 with peak 10,000 and exponent 7 with peak 16,000 give
       69,000 after one halving.
     - high
     - Both operands are aligned to the larger exponent, then halved once
       more if the sum could still overflow.
     - bench run ``test=fullscale``
   * - S5
     - Profiles had no defined start or end: after reset old SRAM data is
       added to new windows, and a moving path leaves old energy forever.
     - medium
     - A per-stream empty flag set by core reset, by reconfiguration and after
       a configured number of occasions; an empty profile is overwritten.
     - bench run ``test=profile_restart``
   * - S6
     - Discarding to the next ``ing_last`` after an error found on a beat that
       carries ``ing_last`` drops the next, valid packet; after a reset the
       sender cannot know whether its first packet was taken.
     - medium
     - The discard ends on the erroneous beat when it carries ``ing_last``;
       the sender begins every transfer after a reset with a one-beat NULL
       packet.
     - bench runs ``test=errors`` and ``test=core_reset``
   * - S7
     - Found by the bench: a core reset held for 8 core cycles (5.9 ns) ends
       before the front end has closed the port, so a NULL sent right after
       it is taken, then lost with the FIFO, and the next READ is discarded
       as the resynchronizing beat.
     - medium
     - The interface specification requires every reset to be held for at
       least 8 ``fe_clk`` cycles; the port can only be closed from the
       front-end side.
     - bench run ``test=short_reset`` at that minimum
   * - S8
     - Found by the first whole sign-off run: in shift mode one scan clock
       drives both trees, and the fe_clk tree of 170 registers reached them
       174 ps before the core_clk tree, so the FIFO pointer synchronizers and
       ``ing_ready`` missed hold by up to 100 ps.
     - high
     - The clock tree stage delays the fe_clk tree at its port to the core_clk
       registers' mean arrival; an ECO stage buffers what still misses.
     - sign-off slack items ``hold/shift/*`` (run signoff-r2)
   * - S9
     - Found by the idle-power check: synthesis left the configuration
       registers and the report queue ungated, so 2,241 flops ran at half
       rate between occasions and idle cell power was 21.4% of full load.
     - high
     - Two clock gates of their own in ``u_config``.
     - ``make check-idle-power`` (6.8%, run final-1), ``make check-gating``
   * - S10
     - Found by the four-state reset run of the netlist: the divider has no
       reset, so at power-up the half-rate registers, ``rpt_valid`` among
       them, stay unknown in simulation until the divider's clear after
       ``core_rst_n`` rises, although the interface specification has
       ``rpt_valid`` low from the 35th core cycle of a core reset.
     - low
     - No logic can give the divider a known toggling phase while the port is
       held low, so the report link no longer waits for a half-rate edge.
       ``rpt_valid`` is cleared without a clock through a reset synchronizer
       of ``core_rst_n`` and released while ``half_rst`` holds it low, and
       ``rpt_data`` and ``rpt_last`` are masked with it. ``half_rst`` rises
       with ``core_rst`` on a core edge, so it is known before the divider's
       clear.
     - ``make check-reset-x-netlist`` (``rpt_valid`` and ``rpt_last`` known
       in every sample)
   * - S11
     - The descrambler began every resource at c(0), but TS 38.211 counts the
       sequence index from point A, so a resource that does not start at
       point A was descrambled with the wrong bits, which spread its energy
       over every tap.
     - high
     - A per-TRP START register holds ``start_prb`` (dl-PRS-StartPRB), and a
       write to it restarts the TRP's streams. Both sequence registers start
       at step 1600 + N with N = (24 / K) * start_prb, reached by a jump with
       z^N mod p1 and z^N mod p2, which a jump unit computes during the store
       clear.
     - bench run ``test=start_prb_seed`` (its first 24 occasions);
       ``tests/test_start_prb.py``
   * - S12
     - The ramp of a running profile kept the rate of the profile's start, the
       rate seed after a restart. With a seed error, each window added to the
       profile turned against the earlier ones by the error times dt, and the
       coherent sum lagged and cancelled.
     - high
     - After every measured occasion the stream's ramp continues from that
       occasion's removed phase at the tracker's new rate. Occasions without
       a first path leave it unchanged.
     - bench run ``test=start_prb_seed`` (its last 60 occasions);
       ``tests/test_seed_error.py``

Review of the release 1.1 recovery plan
---------------------------------------

The plan to take back area and power on the frozen outline was reviewed by
reading, against the requirements, the plan of the block and the as-built
release 1.0. The recovery figures of each row are in ``runs/release_1_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Ordering the chains by clock leaf puts half_clk flops (about 2,200 in
       the configuration and report unit) at chain ends or beside a lockup
       latch, where fe_clk to half_clk hops would be timed as synchronous; a
       synchronizer's first stage can get a scan neighbour other than a plain
       scan flop; and a stitcher that places the scan pins by the new chain
       ends moves release 1.0's scan pins.
     - high
     - The reorder after the tree keeps each chain's flops, splits it at its
       lockup latches and keeps the first and last flop of every segment, so
       chain ends, latch neighbours and scan pins stay as in 1.0; the
       synchronizer guard runs again on the new order.
     - ``scripts/check_scan_chains.py`` on the placed and routed DEF (16
       balanced chains, core_clk ends, one fe_clk segment between latches, no
       half_clk flop beside a latch, the synchronizer guard, scan pins at 1.0's
       places), each rule failing on its case in ``tests/cases/scan_chains``;
       ``make scan-shift``; ``make handoff`` (LEF check of pin sides)
   * - A2
     - Floors of +25 ps setup and +5 ps hold would let the macro clock lead
       and the Vt swap spend 10 ps of setup on the IFFT twiddle path and 2.6 ps
       of hold on a store bank's ``wd_in``, whose 50 ps hold comes from a
       typical-only view. An earlier macro clock costs setup on register to
       macro paths, and skew built from tree delay shrinks from SS to FF.
     - high
     - Floors of +30 ps functional setup at SS and +7.5 ps hold at SS, TT and
       FF in both modes, in sign-off. The macro lead is one leaf buffer,
       against over 200 ps of setup slack into and out of every SRAM at SS;
       the Vt swap keeps every path through a swapped cell at +40 ps.
     - sign-off slack of the release run, with the paths into and out of the
       macros and the hold at their pins in its record
   * - A3
     - A region for the report unit at mid-height by the east edge lands on
       release 1.0's worst VDD drop, 18.6 mV of 21 mV at (268.7, 94.8), with
       the grid frozen.
     - medium
     - A floorplan move is judged with the IR estimate too. The regions that
       were tried did not raise the drop near that point but mirrored the
       placement and lost 37 to 67 ps of setup, so none was kept.
     - run floorplan-r1; sign-off ``ir`` in the release run
   * - A4
     - A clean clone without the lock beside it reports the lock as not
       applicable, so a release from such a run would not show that the
       locked testbench and vectors are unchanged.
     - medium
     - The release 1.1 runs are made in a clone with the lock beside it, and
       the README says which runs had no lock.
     - the release run's verdict line lists ``lock`` under PASS
   * - A5
     - The plan's hold-buffer count (7,602, by name) and the stage logs'
       (7,142) differ by 460; at 3,800 hold buffers the placed count is still
       about 99,700; and the clock group (8.64 of 23.46 mW) was not broken
       down.
     - medium
     - One script (``make breakdown``) gives every baseline and target on the
       same build. The 460 are the hold passes inside setup repair, which the
       logs print apart. Repair cells and the clock tree were cut as well as
       hold buffers. The same script showed that the idle-power check had
       counted no wire capacitance, so the power baseline is 28.52 mW with
       wires (23.46 mW without).
     - runs breakdown-r1 and the release run's breakdown

Review of the release 1.2 plan
------------------------------

The plan to give the base layout spare cells and to make late changes in
metal alone was read against the requirements and the as-built release 1.1.
The trial's figures of each row are in the records of runs eco-trial-r0 and
eco-trial-r1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Spare flops and clock gates break the scan steps and their checks. A
       clocked spare is stitched into a chain, the stitch's clock-gate loop
       moves a spare ICG's tied test enable onto ``scan_en``, the chain
       check wants every SDF flop on a chain, and a ``dont_touch`` spare
       flop stops the clock tree builder.
     - high
     - Every spare carries the ``spare_`` prefix. The scan swap, stitch and
       reorder, the clock-gate loop and the chain checks skip spares and
       count them as a class of their own. Spare gates and ties are
       ``dont_touch``, and spare flops and clock gates are kept by their
       prefix.
     - the spare cases of ``tests/test_check_scan_chains.py``, the stitched
       spare and a spare on ``scan_en`` failing; ``make check-chains``;
       ``make scan-shift``
   * - B2
     - The trial's rewiring has little slack to spend and few means of
       repair. Release 1.1 signed off with +9.6 ps of hold at FF and
       +37.1 ps of setup at SS (run signoff-r5), routing on the base moves
       neighbours and clock trunks, and a new flop loads a clock leaf and
       adds a scan hop.
     - high
     - Every net outside the change is held as special wiring while the
       change is routed, and the routed nets are spliced back. Every island
       has a delay cell, a timing fix uses spare buffers and delay cells
       only, and the report lists every endpoint whose slack moved.
     - the held-net comparison and the timing report of the metal-only ECO
       stage, each with its bad cases; the trial's sign-off timing (run
       eco-trial-r1: functional setup at SS +32.1 ps, hold floors met)
   * - B3
     - A metal-only stage inside the base's ECO script would change that
       stage's inputs and rebuild the frozen start of the trial.
     - high
     - The metal-only ECO is a stage of its own, with separate scripts,
       targets and build folder. CI runs the mapping's bad cases and the
       trial's mapping and global route, and ``make signoff`` runs the
       trial's detailed route and sign-off.
     - the stage's separate files, ``eco-trial-*`` targets and
       ``build/eco_trial``; the frozen comparison in the trial's sign-off
       (ports, base layers, placement, pins, pin order, outline)
   * - B4
     - One gate of each kind per island cannot hold the example change, a
       16-bit saturation that needs ten NAND2 gates within reach.
     - medium
     - A list of each unit's likely late changes and a stated mapping reach
       of 40 um. Each unit's spares are sized so that the islands within
       reach of every cell hold its largest needs, the ingress unit
       included, and the capacity is measured on the layout.
     - ``scripts/check_spares.py`` with its bad cases (island removed, type
       missing, capacity short, a reach longer than the derived one); the
       trial mapped within reach (37.9 of 40 um, run eco-trial-r1)
   * - B5
     - In the west the extra straps leave gaps too narrow for an island, so
       islands there cannot keep off the strap columns.
     - medium
     - No rule keeps islands out of strap columns. Islands go into the gaps
       between the M5 straps, clear of the straps' via stacks to the rails,
       where a gap holds the widest spare, and keep off the taps. In the west
       they sit under the straps, and their pins are shown to be reachable.
     - the base's detailed route, which reaches every spare input pin
       through its tie net; the trial's route (no router violation, runs
       eco-trial-r0 and eco-trial-r1)

Review of the release 1.3 plan
------------------------------

The plan for a 1.5 GHz speed grade of the same block was read against the
requirements, the as-built release 1.2 (constraints, sign-off
configurations, flow settings, the metal-only ECO stage, the bench and the
run records) and the sign-off command's notes on timing and closing. The
grade's figures of each row are in the records of runs grade-1500-r1,
grade-1500-r2, signoff-1500-r1 and eco-trial-1500-r1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The metal-only ECO stage cannot run on a second grade. Its setup
       floor of +30 ps was a fixed figure of the stage's report, ``make
       signoff`` ran the 1.35 GHz trial whatever was built, the trial's
       sign-off configuration included the 740 ps limits and froze against
       the 1.35 GHz base, and the gate-level change names cells of the
       1.35 GHz netlist.
     - high
     - The trial's floors are settings of each grade (+30 ps for 1350 and
       0 ps for 1500 at SS, +7.5 ps of hold for both). The build folder,
       change file (``eco/trial_1500/change.eco``, derived again for the
       grade's netlist from the same RTL patch), sign-off configuration
       (``signoff/eco_trial_1500.toml``, with the grade's limits and frozen
       against the grade's final DEF) and sign-off folder follow ``GRADE``.
     - the grade's trial sign-off and behaviour run (run eco-trial-1500-r1)
   * - C2
     - A report link budget of 50% at the grade would hand the chip's wire
       delay to the block, and hides a path that was already long:
       ``rpt_ready`` into the configuration unit in the west had +124.9 ps
       in 1.2, about -19 ps at 1,332 ps with 0.74 ns outside.
     - high
     - The grade keeps 0.74 ns outside the block on ``rpt_*``. The timing
       table of each stage gives the report link's worst paths with their
       buffers and net length, so the unit's placement against the east
       pins is judged from the grade's own figures.
     - sign-off's port slack for ``rpt_*`` at the grade; the report link
       rows of ``make timing-table`` (runs grade-1500-r1 and
       signoff-1500-r1)
   * - C3
     - Locked uncertainties rounded to the nearest would fail an SDC that
       computes 3% exactly, and fe_clk's 3% (122.07 ps) would fall under
       its locked 122.1 ps.
     - medium
     - The SDC computes 3% of the core and half-rate periods and rounds up
       to 0.01 ps. fe_clk keeps its 122.1 ps. CI runs the grade's early
       sign-off on its placed database.
     - ``tests/test_grade_sdc.py`` (both grades, a crossing bound left at
       740 ps and an uncertainty rounded down fail); ``make ci-early
       GRADE=1500``
   * - C4
     - The bench's shortest core reset is 44 core cycles, which at 666 ps
       is 29.3 ns, under the interface's 8 fe_clk cycles (32.6 ns).
     - medium
     - The bench runs at 666 ps as it stands first. Its reset cases all
       passed there, so the bench was not changed.
     - sign-off's bench at the grade's period (run grade-1500-r1: 15 of 15
       runs passed, the short reset case among them)
   * - C5
     - IR drop is near its limit before closure starts: 1.2 dropped 18.3 mV
       of the 21 mV allowed, about 20.3 mV (2.9%) at 666 ps, and a grid
       change after closure would undo it and move the spare islands.
     - medium
     - The IR estimate at the grade's floorplan came first, with the
       grade's SRAM powers and the 1.35 GHz cell power scaled to 666 ps. It
       read 18.5 mV on the 1.35 GHz grid, and the grade's M5 straps were
       widened to 0.984 um before any closure work (17.1 mV). The spare
       lattice follows the new gaps.
     - the placed estimate in runs grade-1500-r1 and grade-1500-r2;
       sign-off's ir on the routed grade (run signoff-1500-r1)
