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
     - Derotation by a per-stream reference ramp fixed while the profile
       accumulates; the removed phase travels to the phase unit and is added
       to the measured angle.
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
