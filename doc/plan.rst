PRS carrier-phase engine: design plan
=====================================

The engine takes the PRS resource of each of 32 streams (16 TRPs on 2 receive
antennas) in the frequency domain, turns it into a channel impulse response with
an oversampled 8,192-point IFFT, keeps a coherently accumulated 128-tap window
around the first path of every stream, and reports the first-path delay and the
carrier phase with its integer cycle count. It is one flat level,
``prs_engine``, on ASAP7 cut to seven metal layers (M1 to M7), with its core
clock at 1.35 GHz (740 ps) at SS, 0.63 V, 100 C.

This document is the specification of the block's function, arithmetic,
floorplan and clocking. The ports, packets, registers and reports are in the
interface specification (*PRS engine interface*). Every arithmetic rule below is
bit-exact: the Python reference model in ``model/`` and the RTL implement the
same operations, and the testbench compares the two.

Notation
--------

* ``x >>> n`` is an arithmetic right shift (floor division by 2^n).
* ``sat16(x)`` clips x to [-32768, 32767].
* ``rnd(x, n)`` is ``(x + 2^(n-1)) >>> n`` for n > 0 and x for n = 0
  (round half up).
* A complex value is a pair (I, Q) of signed integers. "Component" means I or Q.
* ``|x|`` of a component is its absolute value, so \|-32768\| = 32768.
* ``bitrev13(k)`` reverses the 13 bits of k.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - instance
     - unit
     - clock
     - contents
   * - ``u_fifo``
     - ingress crossing
     - fe_clk, core_clk
     - fakeregfile_64x64 for ``ing_data``, a 64-entry flop column for
       ``ing_last``, Gray pointers, synchronizers
   * - ``u_ingress``
     - ingress
     - core_clk
     - packet parser, Gold-sequence descrambler, comb de-staggering,
       repetition combining by read-modify-write with the hazard stall
   * - ``u_store``
     - working store
     - core_clk
     - eight 256x128 banks, the owner state machine and the port select
   * - ``u_ifft``
     - IFFT
     - core_clk
     - pass sequencer, bank network, twiddle table, ``LANES`` butterfly lanes
   * - ``u_profile``
     - delay profile
     - core_clk
     - window read-out, derotation, accumulation, eight 256x64 profile banks,
       first-path search, sub-tap interpolation
   * - ``u_phase``
     - carrier phase
     - core_clk
     - CORDIC atan2, per-stream phase, rate and cycle tracker in flops
   * - ``u_config``
     - configuration and report
     - half_clk
     - per-TRP configuration, global registers, counters, cause queue,
       read-back, report formatting, report link
   * - ``u_clocks``
     - clocking
     - core_clk, fe_clk
     - half-rate divider gate, ``rpt_clk`` gate, unit clock gates, reset
       synchronizers

A stream goes through three phases that own the working store in turn:

1. Ingress. The first RE block of a stream clears the store, and every RE block
   of the stream is descrambled, de-staggered and added into it.
2. Transform. 13 in-place radix-2 passes.
3. Read-out. The 128-tap window (32 consecutive words) is read twice by the
   profile unit.

The store has one owner at a time. The owner state machine in ``u_store`` moves
from ingress to transform when the ingress unit releases a complete stream,
from transform to read-out when the IFFT finishes, and back to ingress when the
read-out ends. Accumulation, search, phase tracking and the report of stream n
run in ``u_profile`` and ``u_phase`` while stream n+1 is taken in. While the
store is not owned by the ingress unit, RE beats wait in the FIFO and
``ing_ready`` falls once it is full.

Per-stream descriptor
~~~~~~~~~~~~~~~~~~~~~

All per-TRP configuration that a stream uses is sampled once, when the header of
its first RE block is accepted, and travels with the stream as a descriptor
(``stream_desc_t`` in ``rtl/prs_pkg.sv``). A configuration write that arrives
later takes effect from the TRP's next stream. ``start_prb`` (12 bits, the
first PRB of the resource above point A) is sampled with the rest but does not
travel, because the jump unit turns it into the two jump polynomials at the
first block and holds those for the occasion (see *RE blocks and the
sequence*).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``stream``
     - 5
     - {trp, antenna}, stream number 0 to 31 (trp in bits 4:1)
   * - ``sfn``, ``slot``
     - 10, 8
     - system frame number and slot of the first RE block
   * - ``seq_id``
     - 12
     - n_ID of the PRS sequence
   * - ``comb``, ``k_offset``, ``l_start``, ``n_prb``
     - 2, 4, 4, 9
     - resource layout
   * - ``ingress_shift``
     - 4
     - right shift applied to every descrambled RE
   * - ``window_word``
     - 11
     - first word of the 128-tap window
   * - ``restart``
     - 1
     - the stream's profile and tracker restart at this occasion
   * - ``exponent``
     - 6
     - ingress shift plus the 13 pass shifts (set by the IFFT)
   * - ``aborted``
     - 1
     - the stream was cut by a front-end reset or by a new stream
   * - ``rate_seed``
     - 32
     - tracker rate used when ``restart`` is set
   * - ``occasions``
     - 4
     - profile length: the profile restarts after this many occasions
       (0 means never)
   * - ``big13``, ``big14``
     - 1, 1
     - the ingress unit's two sticky flags (see *Repetition combining*), which
       choose the shift of the first IFFT pass

Unit interfaces
---------------

The top level (``rtl/prs_engine.sv``) joins the units; its signal names are used
here. All units but ``u_config`` and the FIFO's write side run on ``core_clk``,
each on its own gated branch, and exchange single-cycle pulses and levels.

* Clock requests. Each core unit drives ``clk_req`` high whenever its gated
  clock must run: while it is busy, and combinationally whenever an input event
  that it must see is present (a start pulse, a valid level, a request). The
  clock gates in ``u_clocks`` are forced open while the core domain is in
  reset, and held open by ``scan_en``.
* Resets. ``core_rst`` (core domain), ``half_rst`` (half-rate domain),
  ``fe_rst`` (front-end domain) and ``fe_rst_core`` (a front-end reset as seen
  in the core domain) are synchronous, active high. ``ing_hold`` forces
  ``ing_ready`` low in the front-end domain.
* FIFO to ingress. ``fifo_valid``, ``fifo_ready``, ``fifo_data`` and
  ``fifo_last``: one beat moves on a core edge with valid and ready high.
* Ingress to configuration. One command at a time crosses from core_clk to
  half_clk by a toggle handshake: the ingress unit sets ``cmd`` and flips
  ``cmd_toggle``, and holds ``cmd`` until ``u_config`` flips
  ``cmd_taken_toggle`` to match. A WRITE is applied on the half-rate edge that
  takes it, so the ingress unit knows that every WRITE has taken effect when
  the toggles are equal. READs and measurement tokens (``CMD_MEASURE``, with
  the stream, its sfn and slot, and the aborted flag) enter the report queue
  in the same order.
* Configuration to core units. ``trp_cfg`` and ``ctrl`` are register levels
  of the half-rate domain; ``header_errors``, ``aborts`` and
  ``transform_cycles`` are register levels of the core domain. All are timed as
  synchronous paths.
* Store requests. For each bank b, a client drives ``*_ce[b]``, ``*_we[b]``,
  ``*_row[b]`` and ``*_wdata[b]`` for one cycle per access; only the owner's
  requests reach the banks. ``store_rdata[b]`` is valid three cycles after a
  read request (see *Store port*).
* Hand-over. ``ing_release`` (one cycle, with ``ing_desc``) ends the ingress
  phase once the last write of the occasion has been issued. The store's owner
  machine then pulses ``ifft_start`` with ``ifft_desc``; ``ifft_done`` (one
  cycle, with ``ifft_shift_sum``, the sum of the 13 pass shifts) ends the
  transform; ``readout_start`` (one cycle, with ``readout_desc``, whose
  exponent includes the pass shifts) is given only while ``profile_ready`` is
  high; ``readout_done`` returns the store to the ingress unit. The descriptor
  of an aborted occasion never leaves the ingress unit.
* Ramp. The profile unit raises ``ramp_req`` with ``ramp_stream``,
  ``ramp_sfn``, ``ramp_slot`` and ``ramp_new`` (the profile starts anew) and
  holds them until ``ramp_ack``, a one-cycle pulse with ``ramp_removed``. The
  phase unit answers only while no result of its own waits for the report
  unit, so that the ramp is latched from an up-to-date tracker.
* Path. ``path_valid``, ``path_ready`` and ``path``: one first-path record per
  occasion, valid/ready on core_clk.
* Result. The phase unit sets ``result`` and flips ``result_toggle``, and holds
  both until ``u_config`` flips ``result_taken_toggle``. The tracker state of
  the stream is written on the core edge that sees the toggles equal again, so
  a READ formed before the take never sees the update and one formed after it
  always does.
* Read-back of tracker state. ``u_config`` holds ``readback_stream`` and
  ``readback_reg`` and samples ``readback_data`` (a multiplexer of the
  tracker registers) two half-rate edges later.

Core and half-rate crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

half_clk is generated from core_clk, so paths between the two are timed as
synchronous. A one-cycle core pulse can fall between half-rate edges and a
half-rate level is seen on two core edges, which timing analysis does not show.
Every transfer between the two domains is therefore a level: a toggle
handshake, a register that is held, or a multiplexer read whose select is
held. None carries a pulse.

Clocks, resets and modes
------------------------

The block has two clock ports and two reset ports, all on the south edge.
``u_clocks`` derives the half-rate clock, gates the unit clocks and sequences
both resets. ``u_fifo`` carries ingress beats from ``fe_clk`` to
``core_clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``core_clk``
     - port
     - 740 ps
     - FIFO read side, reset sequencing, and every core unit through its gate
   * - ``half_clk``
     - ``u_clocks.u_half_gate.u_icg`` GCLK
     - 1.48 ns
     - ``u_config``
   * - ``rpt_clk``
     - ``u_clocks.u_rpt_gate.u_icg`` GCLK, to the port
     - 1.48 ns
     - none inside the block, forwarded with the report link
   * - ``fe_clk``
     - port
     - 4.069 ns
     - ingress port registers, FIFO write side, reset sequencing

Half-rate divider
~~~~~~~~~~~~~~~~~

The divider's state is one register, ``divider_phase``, which toggles on every
core edge. It drives the enable of both ``u_half_gate`` and ``u_rpt_gate``, so
``half_clk`` and ``rpt_clk`` are the same waveform. A gate passes the core
pulse that follows a cycle with the enable high, so the divided clocks rise on
every second core edge and stay high for one core high phase. The constraints
describe them as clocks generated from ``core_clk`` with edges 1, 2 and 5,
``half_clk`` at the GCLK pin of ``u_half_gate`` and ``rpt_clk`` at its port.

The divider gates are never forced open. A forced-open gate would run
``half_clk`` and ``rpt_clk`` at 740 ps while the report registers of the DSP
subsystem keep their 1.48 ns timing. The phase runs on through a core reset,
so the half-rate logic sees ``half_rst`` on its own clock. It is cleared for
one cycle when the synchronized ``core_rst_n`` rises. That gives the phase a
known value from any start state, fixes the half-rate phase to the end of the
reset, and can only stretch one period to three core cycles. An assertion in
``u_clocks`` checks that the enable is never high in two cycles in a row.

A four-state simulation cannot resolve the phase any earlier. While
``core_rst_n`` is held low from power-up, every register that is loaded from
the reset inputs only goes from unknown to a constant, and a cleared register
stays constant, so nothing can make the phase toggle with a known value. The
half-rate registers therefore have no known edge in a power-up reset, and the
report link is kept known without one (see *Reset signals*).

Unit clock gates
~~~~~~~~~~~~~~~~

Every gate is a ``clock_gate`` around the kit's ICG cell (``u_icg``). Its test
enable is ``scan_en``, so all gates are open in shift mode. A gate's latch is
open while ``core_clk`` is low, so a change of the enable takes effect at the
next rising edge.

.. list-table::
   :header-rows: 1

   * - gate
     - output
     - enable
   * - ``u_half_gate``
     - ``half_clk``
     - ``divider_phase``
   * - ``u_rpt_gate``
     - ``rpt_clk``
     - ``divider_phase``
   * - ``u_gate_ingress``
     - ``ingress_clk``
     - ``ingress_clk_req | core_rst | fe_rst_core``
   * - ``u_gate_store``
     - ``store_clk``
     - ``store_clk_req | core_rst``
   * - ``u_gate_ifft``
     - ``ifft_clk``
     - ``ifft_clk_req | core_rst``
   * - ``u_gate_profile``
     - ``profile_clk``
     - ``profile_clk_req | core_rst``
   * - ``u_gate_phase``
     - ``phase_clk``
     - ``phase_clk_req | core_rst``
   * - ``u_fifo.u_write_gate``
     - FIFO macro ``wclk``, from ``fe_clk``
     - a write of the macro
   * - ``u_fifo.u_read_gate``
     - FIFO macro ``rclk``
     - a read of the macro

The unit gates are forced open in core reset, because a gated register would
otherwise never see the reset. The ingress gate is also open while
``fe_rst_core`` is high, since a parser waiting in mid-packet with no beat in
the FIFO has its request low and must still be reset.

Inside ``u_config`` two more gates sit on ``half_clk``. ``u_registers_gate``
clocks the configuration registers and counters, enabled by a write, a report
or slip count, or ``half_rst``. ``u_queue_gate`` clocks the report queue,
enabled by a push, a pop or ``half_rst``. Synthesis inferred no gates for these
enables, and without them about 2,200 flops ran at half rate between
occasions.

The FIFO macro's two gates open only for an edge that writes or reads it (see
*Ingress crossing*). Their enables are not forced open in reset, since the
macro holds no state that a reset must clear.

Reset signals
~~~~~~~~~~~~~

Both reset ports are synchronized in each domain that needs them. Registers
reset synchronously, since no scan flip-flop of the kit has an asynchronous
reset. The sequencing registers themselves have no reset. Each of them takes
a known value while the reset ports are low.

Three flip-flops are the exception, DFFASRHQNx1 cells whose clear comes from
``core_rst_n``. ``rpt_valid`` in ``u_config.u_formatter`` is cleared by
``link_rst_n`` without a clock, because ``half_clk`` may have no known edge
before ``core_rst_n`` rises (see *Half-rate divider*). ``link_rst_n`` comes
from ``u_link_reset_sync``, whose two stages are cleared by the port and
released on ``core_clk``. The release comes while ``half_rst`` is still high,
so ``rpt_valid`` is then held low by its synchronous reset until the report
unit has been reset on known half-rate edges. ``rpt_data`` and ``rpt_last``
are their registers masked with ``rpt_valid``, so the link shows zeros
whenever ``rpt_valid`` is low.

.. list-table::
   :header-rows: 1

   * - signal
     - clock
     - asserted for
     - resets
   * - ``ing_hold``
     - fe_clk
     - either port, from the synchronized request to the end of the sequence
     - nothing (it holds ``ing_ready`` low)
   * - ``fe_rst``
     - fe_clk
     - either port
     - FIFO write side and its copy of the read pointer
   * - ``core_rst``
     - core_clk
     - ``core_rst_n``
     - every core unit, FIFO read side and its copy of the write pointer
   * - ``fe_rst_core``
     - core_clk
     - ``fe_rst_n`` alone
     - parser (the occasion in flight is aborted), FIFO read side
   * - ``half_rst``
     - core_clk, raised with ``core_rst`` and released on the divider's enable
     - ``core_rst_n``, until ``HALF_RESET_EDGES`` (3) half-rate edges after
       the core side leaves reset
     - ``u_config``
   * - ``link_rst_n`` (low)
     - cleared by ``core_rst_n`` without a clock, released on core_clk
     - ``core_rst_n``, until two core edges after it rises
     - ``rpt_valid``

``fe_rst_core`` and ``core_rst`` are never both high. A core reset that comes
while ``fe_rst_core`` is high takes over from it, and a front-end reset that
comes during a core reset only lengthens the core reset.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - input
   * - ``u_core_port_sync``
     - core_clk
     - ``core_rst_n``
   * - ``u_link_reset_sync``
     - core_clk
     - ``core_rst_n``, into the clear of both stages
   * - ``u_core_port_fe_sync``
     - fe_clk
     - ``core_rst_n``
   * - ``u_fe_port_sync``
     - fe_clk
     - ``fe_rst_n``
   * - ``u_pending_sync``
     - fe_clk
     - ``core_pending``, a core reset asked for and not yet entered
   * - ``u_closed_sync``
     - core_clk
     - ``port_closed``, the port is closed and the core side may enter reset
   * - ``u_read_reset_sync``
     - fe_clk
     - ``read_reset``, the core side is in reset
   * - ``u_fifo.u_wr_gray_sync``
     - core_clk
     - write pointer, Gray code
   * - ``u_fifo.u_rd_gray_sync``
     - fe_clk
     - read pointer, Gray code

Every synchronizer has two stages, and its first stage is ``stage1_q``. The
two pointer synchronizers are cleared with their side of the FIFO.
``u_link_reset_sync`` is a reset synchronizer, in which the port clears both
stages at once and a constant 1 is shifted in after it rises.

Reset entry
~~~~~~~~~~~

The port must be closed before any logic behind it enters reset, and the read
side of the FIFO must be in reset before the write pointer is cleared, because
a pointer that jumps to zero is not a Gray step and a running read side would
take it for new data. Entry therefore runs as a handshake, the same for both
ports. Counts are for edges with no extra cycle for a metastable first stage.

1. The port goes low. ``u_fe_port_sync`` or ``u_core_port_fe_sync`` shows it
   after the second ``fe_clk`` edge, and ``ing_hold`` rises with it.
2. At the third edge ``ing_ready`` falls and ``sequence_busy`` rises. A beat
   can still move at this edge.
3. At the fourth edge ``port_closed`` rises. ``ing_ready`` is low at this
   edge, so no beat moves from here on.
4. Two core edges later ``u_closed_sync`` shows it, and at the next core edge
   ``core_rst`` rises for a core reset, or ``fe_rst_core`` for a front-end
   reset alone. ``read_reset`` follows one core edge later.
5. Two ``fe_clk`` edges later ``u_read_reset_sync`` shows it, and at the next
   edge ``fe_rst`` rises. The write pointer is cleared at the edge after.

A core reset is also caught in the core domain by ``u_core_port_sync``, which
sets ``core_pending``. It stays set until ``core_rst`` has risen and crosses
to the front end, so a core pulse of a few cycles, shorter than two
``fe_clk`` periods, still runs the whole sequence. ``core_pending`` also tells
the core side to raise ``core_rst`` rather than ``fe_rst_core``.

Reset release
~~~~~~~~~~~~~

1. The front end sees no request once both ports are high and
   ``core_pending`` has cleared.
2. At the next ``fe_clk`` edge ``fe_rst`` and ``port_closed`` fall together.
   This waits until the core side has acknowledged (step 5 of entry), so both
   pointers are zero and each side's copy of the other is cleared.
3. ``u_closed_sync`` shows it after two core edges, and ``core_rst`` or
   ``fe_rst_core`` falls at the next. ``half_rst`` falls three half-rate edges
   later.
4. ``read_reset`` falls once all three are low. ``u_read_reset_sync`` shows it
   after two ``fe_clk`` edges, ``sequence_busy`` falls at the next, and
   ``ing_ready`` rises at the edge after.

``ing_ready`` therefore rises only when both domains are out of reset and
both pointers run again.

A request that comes during the release starts a new entry. No beat has moved
since the port closed, so both pointers are still zero and a repeated clear is
harmless.

Sequence times
~~~~~~~~~~~~~~

A unit bench of ``u_clocks`` and ``u_fifo``, run during design and not kept
in the repository, drives random traffic on both sides and puts each reset
alone and both together into mid-traffic, 30 resets a run. It ran at the nominal clocks and at six other ``fe_clk``
periods from 251 ps to 3 ns. The figures below are from the 20 runs at the
nominal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bound, with one extra edge at each synchronizer
   * - last edge at which a beat can move, after either port falls
     - 3rd ``fe_clk`` edge
     - 4th
   * - ``core_rst`` high after ``core_rst_n`` falls
     - 19.1 ns
     - 23.3 ns
   * - first half-rate edge with ``half_rst``, after ``core_rst_n`` falls
     - 21.0 ns
     - 25.5 ns (35 core cycles)
   * - ``ing_ready`` high after the last port edge
     - 28.5 to 50.5 ns
     - 20 ``fe_clk`` cycles (81 ns)
   * - shortest ``core_rst``
     - 22 core cycles
     -
   * - half-rate edges with ``half_rst``, fewest
     - 12
     - 3 after the core side leaves reset

Power-up
~~~~~~~~

The sequencing registers start unknown. With both ports low together for at
least 8 ``fe_clk`` cycles and both clocks running, every one of them is known
before either port rises. The divider's phase is known from the clear that
follows the rise of ``core_rst_n``, and ``half_rst`` from the core edge at
which ``core_rst`` rises. ``rpt_valid`` is low from the moment the port is
low. A four-state simulation of ``u_clocks`` and ``u_fifo`` resolved every
control signal with ``core_rst_n`` low for 24 core cycles at power-up and left
them unknown with 16, against the 44 core cycles that 8 ``fe_clk`` cycles
give. Until the synchronizers have filled,
``ing_ready`` is unknown, so the sender keeps ``ing_valid`` low until both ports
have risen once.

Ingress crossing
~~~~~~~~~~~~~~~~

``u_fifo`` holds 64 beats in ``fifo_ram_64x64`` (the fakeregfile_64x64
macro, instance ``u_ram.u_macro``) and ``ing_last`` in a column of 64 flops
that is written and read with the macro's own addresses. Pointers are seven
bits wide, binary in their own domain and Gray-coded into the other.

* Write side. ``ing_valid``, ``ing_data`` and ``ing_last`` are registered at
  the port, and a beat that moved at an edge is written to the macro and the
  flop column at the next edge. ``ing_ready`` is a register. It is set when
  ``ing_hold`` is low and at least two entries are free after the write in
  progress, as seen through the synchronized read pointer. One entry is for
  the beat that may move at this edge, which is not counted yet, and one is
  for the beat at the next.
* Read side. A word is read from the macro when the FIFO is not empty and the
  output queue can take it whatever ``fifo_ready`` does. The macro's output
  is registered on ``rclk``, so the word arrives one cycle after the read,
  together with its flag from the flop column, and is taken into the queue on
  the edge after the read. The output queue has three entries, and entry 0
  drives ``fifo_valid``, ``fifo_data`` and ``fifo_last``. Three entries let a beat leave in every cycle with
  ``fifo_ready`` kept off the macro pins and the pointers, because a read is
  issued while one word is in the queue and one is on its way.
* A beat that moved at ``fe_clk`` edge n is written at edge n+1 together with
  the Gray pointer. It reaches ``fifo_valid`` up to four core edges later: two
  synchronizer stages, the read and the queue.
* Reset. ``fe_rst`` clears the write pointer, the write request and
  ``ing_ready``. ``core_rst`` or ``fe_rst_core`` clears the read pointer, the
  read in flight and the queue, so the beats still in the FIFO are dropped.
* Clocks. ``wclk`` and ``rclk`` come from ``u_write_gate`` on ``fe_clk`` and
  ``u_read_gate`` on ``core_clk``, each enabled by the macro's own write or
  read enable, so a macro clock pin switches only at an edge that writes or
  reads. The read port therefore keeps its word until the next read, which
  is later than the one edge at which the queue takes it.
* Scan. The macro's write and read enables are held off while ``scan_en`` is
  high, so shifting patterns neither write nor read the macro. Both gates are
  open in shift mode, as every gate is.
* The macro's bit mask is tied high, so every write replaces the whole word.
  Its model (``tb/macros/fakeregfile_64x64.sv``) makes the output unknown at a
  read-clock edge without a read, since its Liberty view gives the output an
  arc from every ``rclk`` edge. Such an edge comes only in shift mode.

Assertions in ``u_fifo`` check that no beat moves while ``fe_rst``,
``core_rst`` or ``fe_rst_core`` is high, that a write never overruns the
reads, and that a word from the macro always finds a free queue entry. Those
in ``u_clocks`` check the order of entry and that ``core_rst`` and
``fe_rst_core`` are never both high.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - ``core_clk`` at 740 ps, ``fe_clk`` at 4.069 ns
   * - ``shift``
     - 1
     - ``scan_clk`` at 100 MHz on both clock ports

In shift mode every clock gate is held open by its test enable, so
``half_clk`` and ``rpt_clk`` follow ``core_clk`` and the half-rate registers
shift with the rest.

In shift mode one clock reaches both trees, so the trees must arrive together.
The fe_clk tree has under 200 registers and would reach them about 170 ps
before the core_clk tree, and the FIFO pointers' synchronizers and
``ing_ready`` would then miss hold. The clock tree stage therefore delays the
fe_clk tree at its port by buffers, to within 10 ps of the core_clk
registers' mean arrival at SS. A few endpoints that still miss hold in shift
mode after routing get delay buffers in the ECO stage. In functional mode
fe_clk is asynchronous, and its port budgets count from its own mean arrival,
so the added latency costs nothing there.

Scan chains
~~~~~~~~~~~

Every flop becomes a scan flop after the floorplan, and the chains are
stitched after a first global placement. SDFH has only ``QN`` and stores its
scan input inverted, so a chain of odd length returns the complement of what
entered it.

* Chains. There are 16, one for each ``scan_in`` and ``scan_out`` pair, and
  their lengths differ by one flop at most. The flops are cut into 16
  vertical strips of equal count from west to east, and each chain runs up
  the west half of its strip and down the east half in bands, so that both
  of its ends lie near the scan pins on the south edge.
* Ends. In functional mode the scan ports are timed against ``core_clk``, so
  every chain begins and ends on a flop of ``core_clk`` itself and not of
  ``half_clk``.
* Front-end flops. The ``fe_clk`` flops of ``u_fifo`` and ``u_clocks`` all go
  into the chain whose strip holds their median. They form one segment
  inside that chain, entered where the detour is shortest, with a lockup
  latch (``scan_lockup_*``) on each side. Each latch takes the clock of the
  flop before it, so in shift mode the two trees may differ by up to half a
  shift period without losing a bit. The ``core_clk`` flops on both sides of
  the segment are on ``core_clk`` itself, because the functional constraints
  bound paths between ``fe_clk`` and ``core_clk`` only.
* Synchronizers. A synchronizer's first stage may drive only its second stage
  and the next scan flop. No chain ends on one, and none is followed by a
  lockup latch or a scan multiplexer.
* Asynchronous set and clear. The kit has no scan flop with either, so a
  ``DFFASRHQNx1`` keeps its cell and gets a scan multiplexer (``AO22x1`` with
  ``scan_en`` and its inverse) in front of ``D``. It is chained by ``QN`` as
  SDFH is. Its ``SETN`` and ``RESETN`` are ORed with ``scan_en`` unless they
  are tied high, because the clear of the report link comes from a
  synchronizer that is itself on a chain and would toggle while shifting.

We considered the other way out of the functional-mode miss at the two scan
inputs, which was to time each scan port against the clock of its chain's
first flop. We kept one clock for all scan ports instead. The constraints then
do not depend on the result of stitching (synthesis reads them before any
chain exists), and every passage between the trees stays inside a chain,
behind a lockup latch in either direction.

Ingress arithmetic
------------------

RE blocks and the sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

An RE block carries the REs of one OFDM symbol l of one repetition of one
stream, in increasing subcarrier order, two REs a beat. RE m of the block is RE
``m mod 2`` of payload beat ``m div 2``; the number of REs is
``n_re = n_prb * 12 / K``, where K is the comb size (2, 4, 6 or 12 for comb code
0 to 3), and the block has ``ceil(n_re / 2)`` payload beats. When n_re is odd
the upper RE of the last beat is ignored.

The Gold sequence follows TS 38.211, section 5.2.1, with N_C = 1600::

    x1(0) = 1, x1(n) = 0 for n = 1..30
    x1(n+31) = x1(n+3) xor x1(n)
    x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)
    c(n)     = x1(n + 1600) xor x2(n + 1600)

and x2 is initialized, for each symbol, as in TS 38.211, section 7.4.1.7.2::

    c_init = (2^22 * (seq_id >> 10)
              + 2^10 * (14 * slot + l + 1) * (2 * (seq_id mod 1024) + 1)
              + (seq_id mod 1024)) mod 2^31

where ``slot`` is the slot within the frame from the RE block header (0 to
159) and ``l`` the symbol within the slot (0 to 13). The sequence index counts
from point A (TS 38.211, section 7.4.1.7.3, with k = 0 at point A), so RE m of
the block uses the bits ``c0 = c(2*(m0 + m))`` and ``c1 = c(2*(m0 + m) + 1)``
with ``m0 = 12 * start_prb / K``.

The unit does not run the registers through the first 1600 + N steps, where
``N = 2*m0 = (24 / K) * start_prb`` (at most 26,112, 16 bits). The two
registers follow the polynomials ``p1(z) = z^31 + z^3 + 1`` and
``p2(z) = z^31 + z^3 + z^2 + z + 1``. If ``z^N mod p = sum_j a_j z^j``, then
``x(n + N + k) = XOR_j a_j x(n + j + k)`` for every n and k, with j from 0 to
30.

A jump unit computes ``a1 = z^N mod p1`` and ``a2 = z^N mod p2`` by
square-and-multiply over the 16 bits of N, one bit a cycle, and holds them for
the occasion. It starts on the first row of the first block's store clear,
from ``start_prb`` and K of the occasion's sample of ``trp_cfg``, and ends 16
cycles later, well before that block's sequence start enters the front
pipeline with the last clear row (see *Parser and occasion control*).

The sequence start of every block passes the front pipeline ahead of the
block's beats. After the stage that takes it from the parser, the factor
``14 * slot + l + 1`` takes one stage and the product in c_init two more, with
the multiplier split at bit 6. The window x2(1600..1660), a constant 61 x 31
matrix over GF(2) applied to c_init, is registered in a stage of its own,
because the matrix and the jump together are too deep for one core cycle. The
Gold registers then load x1 from the constant x1(1600..1660) and x2 from that
window, each jumped by its polynomial to x(1600 + N .. 1630 + N), and advance
four steps a beat from there. The descrambled REs are registered in the sixth
and last stage of the front pipeline, ahead of the read-modify-write issue.

Descrambling
~~~~~~~~~~~~

With ``a = 1 - 2*c0`` and ``b = 1 - 2*c1`` the RE (I, Q) is multiplied by
``(a - jb)``, the conjugate of the QPSK symbol scaled by sqrt(2)::

    dI = a*I + b*Q
    dQ = a*Q - b*I

and then shifted: ``sI = dI >>> ingress_shift``, ``sQ = dQ >>> ingress_shift``.
dI and dQ are 18-bit values, because dI reaches 65,536 for I = Q = -32,768 with
a = b = -1. The sqrt(2) gain and the number of
repetitions combined into one bin are covered by ``ingress_shift``, which is
counted into the exponent.

Comb de-staggering and the store address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbol l of a resource is symbol index ``i = l - l_start`` (0 to 11; any other
value is a header error). Its comb offset is
``o = (k_offset + kprime(K, i)) mod K`` with the relative offsets of
TS 38.211, table 7.4.1.7.3-1, which repeat with period K:

.. list-table::
   :header-rows: 1

   * - K
     - kprime(K, i) for i = 0, 1, 2, ...
   * - 2
     - 0, 1
   * - 4
     - 0, 2, 1, 3
   * - 6
     - 0, 3, 1, 4, 2, 5
   * - 12
     - 0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11

RE m lands in frequency bin ``k = m*K + o``, counted from the first subcarrier of
the PRS bandwidth (k < 3,264). It is stored at point address
``p = bitrev13(k)``.

Repetition combining
~~~~~~~~~~~~~~~~~~~~

Each RE is added into its point by a read-modify-write of the whole 128-bit word
that holds it::

    point.I = sat16(point.I + sI)
    point.Q = sat16(point.Q + sQ)

The first RE block of a stream clears all 8,192 points to zero first. Every
symbol and repetition of a stream adds into the same store, in arrival order;
the sum does not depend on that order unless saturation is reached.

The ingress unit also keeps two sticky flags over every component value that it
writes into the store during the stream: ``big13`` (some \|x\| >= 2^13) and
``big14`` (some \|x\| >= 2^14). They choose the shift of pass 0, and the
ingress unit hands them over in the descriptor fields of the same names with
``ing_release``.

The read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read request in cycle t returns the word in cycle t + 3. The unit adds the
RE there and drives the write request of the whole word in cycle t + 4, and the
macro writes it at the end of cycle t + 5. The two REs of one beat are K bins
apart, while the points of one word are 2,048 bins apart, so they never share a
word and each RE has its own read-modify-write.

A read request waits in two cases:

* its word is the word of a read requested in one of the three cycles before,
  since that update is not yet in the macro and the macro has no write mask (the
  R4 hazard: with bit-reversed storage the last beat of one symbol and the first
  beat of the next can hit one word);
* its bank takes a write request in the same cycle, since each bank has one
  port.

The two REs of one beat that fall into one bank go in two cycles. Otherwise a
beat goes in every cycle. A block after the first of its occasion costs two
cycles, one for its header and one for the start of its sequence, so its first
beat can follow the last beat of the block before by three cycles. An
assertion checks every write against the younger reads of the same word.

The cycle model in ``model/r4_sweep.py`` follows the parser's block timing, the
six stages of the front pipeline and this pipeline with the FIFO never empty,
and counts the updates that each point receives. It walks every bandwidth from
24 to 272 PRBs in steps of 4, every comb size, and every ordered pair of comb
offsets for two blocks back to back. Pairs suffice because within one block a
word comes back only after 2,048 bins, that is at least 85 beats.

``tests/test_ingress_trace.py`` holds the model to the RTL. It runs 16 block
pairs through the ingress unit and the store, with the FIFO never empty (among
them 172 PRBs with K = 12 and K = 6, and odd RE counts), and compares every
read request with the model, cycle by cycle from the first read of each pair.
All 16 match, and every write follows its read by four cycles. The model with
five or seven front stages fails the test.

The results below are from ``python3 model/r4_sweep.py``, with and without
``--no-stall``:

.. list-table::
   :header-rows: 1

   * - rule
     - block pairs
     - pairs with stale writes
   * - word compare and bank check
     - 12,600
     - 0
   * - bank check only
     - 12,600
     - 14 (172 PRBs with K = 6 and 12)

Run with ``--step 1``, the sweep covers all 49,800 pairs of every bandwidth. It
finds no stale write with the word compare and 40 pairs without it, all between
171 and 174 PRBs, where 12 * n_prb is close to 2,048.

Over the sweep in steps of 4, with the word compare, the pipeline takes 1.48
cycles a beat, headers and the drain of each pair included. By comb size it
takes 1.15 (K = 2), 1.17 (K = 4), 1.56 (K = 6) and 1.61 (K = 12), since with
the larger combs write-backs meet more reads in their bank. The link delivers a
beat every 5.5 core cycles, so only the drain of a full FIFO after a transform
runs at this rate.

Parser and occasion control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser takes one beat a cycle. Commands cross to ``u_config`` one at a
time, so a packet that needs one waits while the previous command has not been
taken. The measurement token of an occasion is sent when the last beat of its
last block is parsed. No READ can come between the header of a block and its
last beat, so tokens and READs still leave in the order of the last blocks'
headers and the READ packets.

At the header of a first block the parser waits until every earlier command
has been taken, so that every earlier WRITE has been applied, and then samples
``trp_cfg`` of the block's TRP. A block that fails a check is counted and has no
other effect. Otherwise an open occasion is aborted, and the parser waits until
the ingress unit owns the store, the previous occasion has been released and
the pipeline is empty. It then loads the descriptor, takes the stream's restart
flag and clears the 2,048 words in 256 cycles (eight banks at a time), while the
jump of *RE blocks and the sequence* runs. The block's sequence start enters
the front pipeline with the last clear row, and its first beat follows in the
next cycle.

We keep the 32 restart flags in the ingress unit, reset only by ``core_rst``. A
WRITE to LAYOUT, PROCESS, RATE_SEED or START of TRP t sets the flags of streams
2t and 2t + 1, and a stream's flag goes into ``restart`` of the descriptor at
its next first block. An aborted occasion gives its flag back, because its
profile and tracker stay as they were.

An occasion is open from the start of its first block until the last beat of
its last block is parsed. A front-end reset, an accepted first block or an
error on a payload beat aborts an open occasion. The parser then sends the
token with the aborted flag and counts it in ``aborts``. The partial sum stays
in the store until the next first block clears it, and the descriptor never
leaves the unit. A front-end reset while a first block's header waits drops the
header, and nothing is aborted.

``ing_release`` is pulsed once the token has been sent and the last write has
been issued. After it the unit leaves the store alone until ``store_owner``
has moved away from ``OWNER_INGRESS`` and back.

Working store
-------------

Word, bank and row
~~~~~~~~~~~~~~~~~~

Point p (13 bits) is component slot ``p[1:0]`` of word ``w = p[12:2]``
(11 bits, 2,048 words). Point j of a word occupies bits [32j+15 : 32j] (I) and
[32j+31 : 32j+16] (Q). Word w lives in bank ``bank(w)`` at row ``row(w)``::

    bank(w) = w[2:0] xor w[5:3] xor w[8:6] xor {1'b0, w[10:9]}
    row(w)  = w[10:3]

so that w is recovered from (bank, row), and two words that differ in one bit
always sit in different banks.

Store port
~~~~~~~~~~

Each client (ingress, IFFT, profile read-out) drives, for each bank b, a request
(``ce``, ``we``, ``row``, ``wdata``). ``u_store`` registers the owner's requests
at the banks, the macro captures them on the next edge, and the read data is
registered at the bank outputs, so read data reaches the client three cycles
after the request. A write is complete one cycle after the request is
registered. The owner select is a register and changes only between phases.

.. list-table::
   :header-rows: 1

   * - cycle
     - request made in cycle 0
   * - 0
     - the client drives ``ce``, ``we``, ``row`` and ``wdata``
   * - 1
     - the request is held in the bank input registers
   * - 2
     - the macro has read or written the word on the edge that ends cycle 1
   * - 3
     - ``store_rdata[b]`` holds the word read, until the next read of bank b

A read in cycle 1 or later sees a write requested in cycle 0. A bank takes one
request a cycle, and a client never requests one bank twice in a cycle.

Owner state machine
~~~~~~~~~~~~~~~~~~~

``u_store`` holds the owner (``store_owner``), the descriptor of the stream in
the store, and a flag for a finished transform that waits for the profile
unit. Core reset gives the store to the ingress unit.

.. list-table::
   :header-rows: 1

   * - owner
     - event
     - action
   * - ingress
     - ``ing_release``
     - latch ``ing_desc``, owner becomes IFFT, ``ifft_start`` one cycle later
   * - IFFT
     - ``ifft_done``
     - add ``ifft_shift_sum`` to the descriptor's exponent, wait for the
       profile unit
   * - IFFT, waiting
     - ``profile_ready``
     - ``readout_start`` in the same cycle, owner becomes profile
   * - profile
     - ``readout_done``
     - owner becomes ingress

``ifft_desc`` and ``readout_desc`` both show the held descriptor, and
``readout_start`` is ``profile_ready`` gated by the waiting flag, so it is never
given while ``profile_ready`` is low. A hand-over pulse changes the owner on the
edge that ends its cycle, so a request made in the same cycle as ``ing_release``,
``ifft_done`` or ``readout_done`` still reaches the banks. Events of a client
that does not own the store are ignored.

The store's clock runs while the IFFT or the profile unit owns the store, while
a request or read data is on its way through the bank registers, and in any
cycle in which the ingress unit requests a bank or releases a stream.

IFFT arithmetic
---------------

The store holds the spectrum in bit-reversed order (point p holds bin
bitrev13(p)), and the transform is radix-2 decimation in time, in place, with
natural-order output: after the transform point n holds time sample n.

Pass s (0 to 12) pairs point p (bit s clear) with ``q = p + 2^s``. With
``j = p mod 2^s`` and the angle index ``e = j << (12 - s)`` (0 to 4,095, in
units of 2*pi/8192) the butterfly is::

    W  = (c, s_) = twiddle(e)
    tI = rnd(c*qI - s_*qQ, 15)
    tQ = rnd(c*qQ + s_*qI, 15)
    p' = (rnd(pI + tI, sh), rnd(pQ + tQ, sh))
    q' = (rnd(pI - tI, sh), rnd(pQ - tQ, sh))

with ``sh`` the pass shift below. W = exp(+j*2*pi*e/8192), since this is an
inverse transform.

Twiddle table
~~~~~~~~~~~~~

One octant is stored: ``C[i] = round(32768 * cos(2*pi*i/8192))`` and
``S[i] = round(32768 * sin(2*pi*i/8192))`` for i = 0 to 1,024 (round half away
from zero; values 0 to 32,768, 16-bit unsigned). For e in 0 to 4,095:

.. list-table::
   :header-rows: 1

   * - range of e
     - c
     - s\_
   * - 0 to 1,024
     - C[e]
     - S[e]
   * - 1,025 to 2,048
     - S[2048 - e]
     - C[2048 - e]
   * - 2,049 to 3,072
     - -S[e - 2048]
     - C[e - 2048]
   * - 3,073 to 4,095
     - -C[4096 - e]
     - S[4096 - e]

The same table, extended to the full circle by symmetry (e in 4,096 to 8,191
gives (-c, -s\_) of e - 4,096), serves the profile unit's derotation.

Both units use the module ``twiddle_rom``. It takes a 13-bit angle (``angle``,
bit 12 set for the second half circle; the IFFT ties it low) and gives
``cosine`` and ``sine`` as 17-bit signed values two cycles later: the folded
table is read and registered in the first cycle, and the exchange and the signs
are applied and registered in the second. The table itself (``twiddle_table``)
is written by ``scripts/gen_twiddle.py`` from the formula above.

Block scaling
~~~~~~~~~~~~~

Each pass shifts its outputs right by 0, 1 or 2 bits, chosen from the largest
component that the previous pass (for pass 0: the ingress unit) wrote:

.. list-table::
   :header-rows: 1

   * - previous pass wrote some \|x\| >= 2^14
     - some \|x\| >= 2^13
     - sh
   * - yes
     - (any)
     - 2
   * - no
     - yes
     - 1
   * - no
     - no
     - 0

A butterfly grows a component by at most 1 + sqrt(2), so with these shifts every
output is below 19,777 and fits in 16 bits (design review R1). The IFFT keeps the
same two sticky flags over the values it writes in each pass. The stream's
exponent is ``ingress_shift`` plus the 13 pass shifts, 0 to 41 (6 bits). Time
sample n of the transform output equals
``2^-exponent * sum_k X[k] * exp(+j*2*pi*k*n/8192)`` up to rounding, where X[k]
is the combined, descrambled spectrum before the ingress shift.

The lanes keep the low 16 bits of each result. The model instead stops with an
error when a pass leaves 16 bits, and compares its output with a floating-point
transform scaled by 2^-exponent. For the full-scale vectors of the model test
(constant, alternating and random components at full scale, and full-scale bins
at 45 degrees turned to three delays) no pass leaves 16 bits, the largest error
is 31.8 LSB and the rms error at most 2.6 LSB, against limits of 48 and 4 LSB.
Under the one-bit rule that R1 rejected, five of the seven vectors leave 16
bits in one of passes 0 to 10, and the test checks that the model reports this
for the bins at 45 degrees with delay 1,024.

Bank schedule
~~~~~~~~~~~~~

Each cycle the lanes take LANES butterflies, and every pass reads and writes
each of the 2,048 words once. The IFFT visits the words in pairs. In pass
s >= 2 a pair is a word and its butterfly partner, which differs from it in
word bit s - 2. In passes 0 and 1 the butterflies stay inside a word, and a
pair is simply two words that differ in word bit 0. The two words of a pair always sit in different banks, and the
four butterflies of a pair are computed together.

* Pair u (0 to 1,023) is read in cycle floor(4u / LANES) of its pass, both
  words in the same cycle, and both words are written exactly L = 9 cycles
  after their read.
* Butterfly k (0 to 3) of pair u is number n = 4u + k of the pass. Lane
  n mod LANES computes it in lane cycle floor(n / LANES), which is the pair's
  read cycle or the cycle after it.
* A pass ends with its last write. The next pass reads its first pair in the
  following cycle, because its block shift depends on every value the pass
  wrote.

.. list-table::
   :header-rows: 1

   * - LANES
     - pairs read in four cycles
     - cycles a pass
     - cycles a transform
   * - 2
     - 1, 0, 1, 0
     - 2,056
     - 26,728
   * - 3
     - 1, 1, 1, 0
     - 1,374
     - 17,862
   * - 4
     - 1, 1, 1, 1
     - 1,033
     - 13,429
   * - 5
     - 2, 1, 1, 1
     - 828
     - 10,764

A pass takes floor(4,092 / LANES) + 10 cycles. Every value meets the
throughput goal of 54,000/LANES cycles. The banks of a pair are b and
b xor 2^h, where h = (s - 2) mod 3 for s >= 2 and h = 0 otherwise, so a pair is
identified by its class, the two bank bits other than bit h. Reads and writes
meet on a bank only if two pairs of one class are read, or read and written, in
one cycle. The class of pair u is ``{u[1] xor u[2], u[0]}``, and with L = 9
this never happens for any LANES from 2 to 5 (L = 8 fails at four lanes, where
pairs 8 apart share their class). With two lanes every read falls on an even
cycle of the pass and every write on an odd one.

``model/bank_schedule.py`` lists every request of a transform with this order
and latency and fails on a bank used twice in one cycle, on a word not read
and written exactly once in a pass, on a butterfly outside its pair's two lane
cycles and on a pass that reads before the previous one has written its last
word. It runs for LANES 2 to 5, and ``--mapping plain`` (bank = w[2:0]) must make
it fail. The IFFT counts the core cycles from ``ifft_start`` to ``ifft_done``
and shows the count as ``TRANSFORM_CYCLES``.

IFFT schedule
~~~~~~~~~~~~~

For pass s let d = max(s - 2, 0) be the partner bit of the word address and
h = d mod 3 the bank bit in which the two words of a pair differ. Pair u
(10 bits) consists of words x and y:

* Bank of x: bit h is 0, and the other two bank bits, lower one first, are
  ``u[0]`` and ``u[1] xor u[2]``.
* Row of x: ``u[9:2]``.
* Word y is word x with word bit d inverted: its bank is the bank of x xor
  2^h, and its row is the row of x xor 2^(d - 3) for d >= 3 and the same row
  otherwise.
* The word address follows from bank and row (*Word, bank and row*):
  ``w = {row, bank xor row[2:0] xor row[5:3] xor {1'b0, row[7:6]}}``.

The lanes see the pair as words a and b. In passes 0 and 1, a = x and b = y.
From pass 2 on, a is whichever of x and y has word bit d clear, so that a holds
the points p and b the points p + 2^s. Butterfly k takes these points (slot j of
a word is point j):

.. list-table::
   :header-rows: 1

   * - pass
     - k = 0
     - k = 1
     - k = 2
     - k = 3
   * - 0
     - a0, a1
     - a2, a3
     - b0, b1
     - b2, b3
   * - 1
     - a0, a2
     - a1, a3
     - b0, b2
     - b1, b3
   * - 2 to 12
     - a0, b0
     - a1, b1
     - a2, b2
     - a3, b3

Its angle is ``e = ({w_x, k} << (12 - s)) mod 4096``, where w_x is the word
address of x. This equals the angle of *IFFT arithmetic*, because the bits of
w_x that differ from the point p are shifted out.

Cycle 0 is the cycle in which ``ifft_start`` is high. With P the cycles of a
pass, the read requests of pair u of pass s are made in cycle
s*P + floor(4u / LANES) + 1 and its write requests 9 cycles later.
``ifft_done`` is high in cycle 13*P, together with the last write request,
and ``TRANSFORM_CYCLES`` then reads 13*P. The shift of a pass is taken in the
pass's cycle 2 from the flags of every write of the previous pass (for pass 0,
from the descriptor). ``ifft_shift_sum`` holds the sum of the 13 shifts from
``ifft_done`` until the next ``ifft_start``.

Relative to the cycle t of a read request, a pair moves through the IFFT as
follows:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t
     - read requests in the IFFT's output registers
   * - t + 1
     - bank input registers in the store
   * - t + 2
     - SRAM read
   * - t + 3
     - bank output registers, the read network selects the pair's two words
   * - t + 4
     - the pair in butterfly order, each lane selects its operands
   * - t + 5
     - lane operands and twiddles (the angle is registered at t + 3)
   * - t + 6
     - partial products
   * - t + 7
     - twiddle products summed and rounded, butterfly and block scaling
   * - t + 8
     - butterfly results held, the write network forms the bank words
   * - t + 9
     - write requests in the IFFT's output registers

A butterfly computed in the lane cycle after its pair's read is one stage later
up to t + 8, and its butterfly result goes straight into the write registers.
With four lanes there are no such butterflies. With 2, 3 or 5 lanes the
butterfly, the block scaling and the write network of these butterflies share
one stage, which is the path to watch at placement.

Synthesis of the IFFT alone, at the slow corner with LVT and SLVT cells and
its own estimate of wires and clock tree, gives these figures before any
placement:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - estimated slack at 740 ps
   * - 2
     - 18,229
     - 2,670
     - +3 ps
   * - 3
     - 26,180
     - 3,246
     - -2 ps
   * - 4
     - 27,998
     - 3,535
     - +4 ps
   * - 5
     - 42,631
     - 4,733
     - -60 ps

The latest path is the partial-product stage of a lane at every lane count. Five
lanes read two pairs in some cycles, so the read network and the write network
are doubled, and the longer wires that the estimate assumes for the larger
block cost the 60 ps. The figures are estimates and are not a timing result.

The IFFT keeps its sequencer, the pair pipeline, the two flags, the shift sum
and ``TRANSFORM_CYCLES`` in reset registers. Its clock request is high from
``ifft_start`` to ``ifft_done``, both cycles included, and it drives no
request outside a transform. ``LANES`` outside 2 to 5 stops elaboration.

Delay-profile arithmetic
------------------------

Sequence of an occasion
~~~~~~~~~~~~~~~~~~~~~~~

The profile unit takes one occasion at a time. ``profile_ready`` is high while
it is idle and out of reset. On ``readout_start`` it latches the descriptor and
the ``peak_shift`` and ``threshold_shift`` fields of ``ctrl``, which hold for
the whole occasion, and decides whether the profile starts anew (see
*Accumulation*). It then works through these steps:

1. Ramp. ``ramp_req`` is raised with the stream, sfn, slot and ``ramp_new``
   (the profile starts anew) and held until ``ramp_ack``, which brings
   ``removed``.
2. First window pass. The 32 words are read and derotated, and the largest
   derotated component ``M_n`` is found.
3. Alignment of the stored profile and the new window.
4. Second window pass. The words are read and derotated again and added into
   the profile banks. ``readout_done`` is pulsed once the last word has arrived,
   which returns the store to the ingress unit.
5. Two passes over the stored profile: peak and sum of the tap powers, then the
   first-path climb.
6. Sub-tap fraction, then one ``path_t`` record on ``path_valid`` and
   ``path_ready``.

A window pass spends two cycles on a tap (one for I and one for Q) and a
profile pass one, because the unit has a single pair of multipliers.
``path_valid`` rises at most 821 cycles after ``ramp_ack`` (676 when the peak
rule finds no first path), and ``readout_done`` comes 524 cycles after
``ramp_ack``. Both are far inside the 13,400 cycles of a transform. ``clk_req`` is high whenever the unit is not
idle and while ``readout_start`` is high.

Window read-out
~~~~~~~~~~~~~~~

Tap t (0 to 127) of the window is time sample ``n = 4*window_word + t`` modulo
8,192, that is point slot ``t mod 4`` of word ``(window_word + t div 4) mod
2048``. The profile unit reads the 32 words in this order in each window pass,
one word every eight cycles, and every read is inside the window.

Derotation and the reference ramp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a reference phase ramp (``ref_phase``, ``ref_rate`` and
``ref_time``), which the phase unit keeps and moves (see *Reference ramp*).
At every occasion the removed phase is::

    removed = (ref_phase + ((ref_rate * ((time - ref_time) mod (1024 * slots_per_frame))) >>> 8)) mod 2^16

with the product in the tracker's units (rate in 2^-24 cycle per slot, time in
slots, see *Carrier-phase tracking*). Every tap v of the new window is
multiplied by exp(-j*2*pi*removed/2^16) using the twiddle table at
``e = removed >> 3``::

    (c, s_) = twiddle(e)          (full circle)
    dI = sat16(rnd(c*vI + s_*vQ, 15))
    dQ = sat16(rnd(c*vQ - s_*vI, 15))

``removed`` travels with the stream to the phase unit, which adds it back to the
measured angle (design review, second review case 2). Transform outputs stay
below 19,777, so the derotated values saturate only on inputs that the IFFT
cannot produce.

Accumulation
~~~~~~~~~~~~

Each stream keeps, in flops, a profile exponent ``E_s`` (6 bits), the largest
component magnitude ``M_s`` of its stored profile (16 bits, 0 to 32,768), an
``empty`` flag and an occasion counter (4 bits). Core reset sets every stream
empty. The profile starts anew at an occasion when the stream is empty, when
the descriptor has ``restart`` set, or when ``occasions`` is not 0 and the
counter is at least ``occasions``. This decision is ``ramp_new``.

For a new window with exponent ``E_n`` (the descriptor's ``exponent``) and
largest derotated component magnitude ``M_n``:

* If the profile starts anew, the window is written as it is: tap = d,
  ``E_s = E_n``, ``M_s = M_n``, counter = 1.
* Otherwise both operands are aligned to the larger exponent
  ``E = max(E_s, E_n)``: the stored tap is shifted by ``E - E_s``, the new one
  by ``E - E_n`` (arithmetic, shifts of 16 or more give 0 or -1, and the same
  holds for the logical shifts of ``M_s`` and ``M_n``). If
  ``(M_s >> (E - E_s)) + (M_n >> (E - E_n)) >= 2^15``, both are shifted one more
  bit and E grows by one, saturating at 63. The stored tap becomes
  ``sat16(stored + new)`` per component, ``E_s = E``, ``M_s`` is the largest
  component magnitude written, and the counter grows by one (saturating at 15).

This keeps occasions of different transform exponents weighted alike (design
review R3 and second review case 4). The occasion count in the path record is
the counter after the occasion.

Profile storage
~~~~~~~~~~~~~~~

The profiles sit in eight ``sram_256x64`` banks (``bank[b].u_sram``), four
streams to a bank and two taps to a word:

.. list-table::
   :header-rows: 1

   * - item
     - place
   * - bank of stream s
     - ``s >> 2``
   * - row of tap t
     - ``(s & 3) * 64 + t / 2``
   * - tap 2k
     - bits 31:0 (I in 15:0, Q in 31:16)
   * - tap 2k+1
     - bits 63:32 (I in 47:32, Q in 63:48)

Every occasion writes all 128 taps of its stream, so a profile is never read
before it has been written. A profile that starts anew is written without being
read.

First-path search
~~~~~~~~~~~~~~~~~

After accumulation the profile of the stream is read back. For every tap the
power is ``P[t] = I*I + Q*Q`` (32 bits, since a tap of -32,768 on both
components gives 2^31). Over the 128 taps the search finds ``P_max`` and
``P_sum`` (39 bits). The first path is found as follows:

1. No first path if ``P_max == 0`` or ``P_max * 128 < P_sum << peak_shift``
   (the peak must exceed 2^peak_shift times the mean; ``peak_shift`` is a global
   register, default 3). A single clean path passes rule 1 only while
   2^peak_shift is below about ``3 * n_prb / 16``, so the reset value suits 43
   PRBs and more.
2. ``T = P_max >> threshold_shift`` (global register, default 3, i.e. -9 dB).
   ``n0`` is the first tap with ``P[t] >= T``.
3. From n0 the search climbs while ``P[t+1] > P[t]`` and t < 127; the tap where
   it stops is the first path n.
4. Sub-tap interpolation fits a parabola through a = P[n-1], b = P[n] and
   c = P[n+1] (a = 0 for n = 0, c = 0 for n = 127). With ``den = 2*b - a - c``
   there is no first path if den = 0. Otherwise the vertex lies
   ``(c - a) / (2*den)`` taps after n, and the fraction in 1/256 tap is
   ``frac = trunc(128 * (c - a) / den)`` (truncation toward zero). The climb
   guarantees b >= a and b >= c, so den >= 0 and frac lies in -128 to 128.
5. The reported delay, in 1/256 tap, is
   ``delay = ((4*window_word + n) * 256 + frac) mod 2^21``.

Note that b > a whenever T > 0, so den = 0 needs T = 0 (``P_max`` below
2^threshold_shift) and P[0] = P[1] = 0. The fraction is computed by a
restoring divider, one quotient bit a cycle, with the integer bit first.

The path record
~~~~~~~~~~~~~~~

Each occasion gives one ``path_t`` record, also when no first path is found.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``stream``, ``sfn``, ``slot``, ``exponent``, ``restart``, ``rate_seed``
     - the descriptor's fields (``exponent`` is the transform exponent E_n)
   * - ``no_path``
     - no first path by rule 1 or 4
   * - ``delay``
     - the delay of rule 5, 0 with no first path
   * - ``peak``
     - ``P_max >> 15``, clipped to 65,535
   * - ``tap_i``, ``tap_q``
     - the accumulated profile value at n, 0 with no first path
   * - ``removed``
     - the removed phase of this occasion
   * - ``occasion_count``
     - the stream's counter after this occasion

The tap value h goes to the phase unit with the removed phase, and the report
carries ``peak`` as the peak power (see the interface specification).

Carrier-phase tracking
----------------------

Units: phase in cycles with 16 fractional bits, held as a 48-bit signed value
(32 integer bits, the integer cycle count); rate in 2^-24 cycle per slot
(32-bit signed); time in slots.

Time of an occasion
~~~~~~~~~~~~~~~~~~~

``time = sfn * slots_per_frame + slot`` with ``slots_per_frame = 10 << mu`` and
``mu`` a global register (0 to 3). The elapsed time since the stream's last
occasion is ``dt = (time - last_time) mod (1024 * slots_per_frame)`` (second
review case 3: the frame number is carried in the header so that occasions 20,
40, 80 or 160 ms apart are told apart).

The slot is not checked against ``slots_per_frame``, so ``time`` is at most
1,023 * 80 + 255 and fits in 17 bits. The modulo is exact for every pair of
17-bit times. Because ``1024 * slots_per_frame = 5 * 2^(11 + mu)``, the RTL
reduces only the bits of the difference above 2^(11 + mu), modulo 5.

Measured angle
~~~~~~~~~~~~~~

A 16-stage CORDIC in vectoring mode gives ``angle = atan2(hQ, hI)`` in units of
2^-16 cycle (0 to 65,535). Its exact iteration, gain handling and rounding are
given in the section *CORDIC* below, and the model copies it. The measured
fraction is ``meas = (angle + removed) mod 2^16``.

Update
~~~~~~

For a stream whose tracker is initialized::

    pred     = phase + ((rate * dt) >>> 8)           (48 bits)
    residual = (meas - pred[15:0]) as a signed 16-bit value (-0.5 to 0.5 cycle)
    phase    = pred + residual
    rate     = rate + ((residual <<< 8) >>> beta_shift)
    slip     = |residual| > 16384 (a quarter cycle)

The product ``rate * dt`` is exact (49 bits), ``phase`` wraps modulo 2^48 and
``rate`` modulo 2^32. ``beta_shift`` is a global register (default 6). For 0 to
30 the shift is arithmetic on the 24-bit value ``residual <<< 8``, so shifts of
24 to 30 add 0 or -1. At 31 the rate is left unchanged.

For a stream that is not initialized, or whose descriptor has ``restart`` set::

    phase = meas (integer cycles 0), rate = rate_seed, residual = 0, slip = 0

and the stream becomes initialized. ``last_time = time`` in both cases.

An occasion without a first path leaves the tracker unchanged, with one
exception: when its descriptor has ``restart`` set, the tracker becomes
uninitialized, so that the restart is not lost and the next measured occasion
starts from the seed. Aborted occasions never reach the phase unit.

The rate loop has one pole. With a constant true rate, the rate error is
multiplied by ``1 - dt / 2^beta_shift`` at each update, so the loop settles only
while ``dt < 2^(beta_shift + 1)`` slots, and in one update at
``dt = 2^beta_shift``. The default of 6 holds gaps up to 127 slots (20 ms at
mu = 1 is 40 slots). Occasions 160 ms apart at mu = 1 (320 slots) need a
``beta_shift`` of 8 or more. The first update after a start books the right
cycle count only while the seed's error times ``dt`` stays below half a cycle.

Reference ramp
~~~~~~~~~~~~~~

The phase unit keeps the ramp of *Derotation and the reference ramp* for each
stream (``ref_phase`` 16 bits, ``ref_rate`` 32 bits, ``ref_time`` 17 bits) and
answers every ramp request with the removed phase of the occasion. When
``ramp_new`` is set (the occasion starts a profile, at a restart or as the first
occasion after the profile was emptied), it first latches the ramp from the
tracker::

    ref_phase = pred[15:0] if the tracker is initialized, else 0
    ref_rate  = rate
    ref_time  = time

with ``pred`` as in *Update*, at the occasion's time, so the removed phase of
that occasion is ``ref_phase``.

After the update of every measured occasion, whether it starts the tracker or
updates an initialized one, the unit sets::

    ref_phase = removed of this occasion
    ref_rate  = rate after the update
    ref_time  = time

An occasion without a first path leaves the ramp unchanged. Each window added
to a running profile is thus derotated at the tracker's current rate and
continues in phase from the removed phase of the previous occasion. A ramp
held at the rate of the profile's start would turn each added window against
the earlier ones by the rate error times dt, and the coherent sum would lag
and cancel.

The phase unit serves a waiting path record before a ramp request, and
answers a ramp request only while no result of its own waits for the report
unit. The profile unit presents the path record of an occasion before it
requests the ramp of the next one. A ramp is therefore always latched from a
tracker that holds every earlier occasion of its stream.

Sequence in the phase unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit handles one occasion at a time, and every step is far shorter than a
transform, so it uses one iterative CORDIC and one serial multiplier (one bit
of ``dt`` per cycle) for both requests.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - work
   * - time
     - 1
     - occasion time from sfn and slot; CORDIC loaded from the tap
   * - span
     - 2
     - difference to ``last_time`` (or ``ref_time``), then the modulo
   * - multiply
     - 17
     - ``rate * dt`` one bit a cycle, CORDIC iterations 0 to 15 alongside
   * - predict and update
     - 3
     - ``pred`` and ``meas``, ``residual``, new phase, rate and slip
   * - hand-over
     - 1 or more
     - result held until the report unit takes it

A ramp request ends after the multiply with the removed phase and a
one-cycle ``ramp_ack``. A path record takes about 24 cycles before its result
is offered. ``path_ready`` is given on the edge that writes the tracker, that
is, the first core edge that sees ``result_taken_toggle`` equal to
``result_toggle``, so the profile unit holds its record until the report unit
has taken the result. ``mu`` and ``beta_shift`` are sampled when the unit
starts a request.

Assertions in the phase and report units check both toggle handshakes: a
toggle changes only after its previous change was taken, and the command or
result it carries is stable while it waits. Since a take is seen one core
edge after the half-rate edge that makes it, every toggle then changes at most
once in two core cycles.

CORDIC
~~~~~~

The tap (hI, hQ) is first turned into the right half-plane. z is the angle
accumulator in 2^-20 cycle, 20 bits, and wraps modulo 2^20::

    if hI < 0:  x = -hI, y = -hQ, z = 2^19
    else:       x =  hI, y =  hQ, z = 0
    x = x << 3
    y = y << 3

Then 16 iterations, i = 0 to 15, each with the values before the iteration on
the right::

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

and the angle is rounded to 16 bits::

    angle = rnd(z, 4) mod 2^16

with ``A[i] = round(2^20 * atan(2^-i) / (2*pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - A[i]
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
   * - i
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A[i]
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

Only the angle is used, so the CORDIC gain (about 1.647) needs no
correction. It bounds x below 2^18 * sqrt(2) * 1.647 < 2^20, and x and y are
held as 21-bit signed values. With the three guard bits and the 2^-20
accumulator, the angle differs from the exact atan2 by at most 5.5 units of
2^-16 cycle when the larger component of the tap is 1,024 or more in
magnitude, 1.6 units from 4,096 and 1.1 units from 16,384 (400,000 random taps
in the model). A zero tap takes the first branch
at every iteration and gives rnd(sum of A, 4) = 18,183. It never comes with a
first path, since its power is zero and the interpolation denominator is
then zero.

Floorplan
---------

.. image:: images/routed_layout.png
   :alt: routed layout of run signoff-r4

The routed layout of run signoff-r4 (``make picture``), with the store banks
along the north edge, the profile banks in the south-east and the FIFO on the
west edge.

Outline
~~~~~~~

The outline is a rectangle of 1.5:1 at 58% starting utilization, where
utilization is the synthesized standard-cell area plus the macro area over the
core. The macros take 17,087.8 um2 (eight 16.72 x 84 um store banks, eight
16.72 x 42 um profile banks and one 8.36 x 28 um FIFO). At two lanes synthesis
gives 11,539.5 um2 of cells, so the core needs 49,478 um2. The core sits eight
rows (2.16 um) inside the die, which gives a die of 277.83 x 185.22 um and a core
of 273.51 x 180.90 um (run lanes-2). The short side runs north to south, the
direction of M7. The outline was fixed at RTL freeze, from the synthesized
area of the frozen RTL (commit 88a1a47), as 670 rows of 5,065 sites, and the
floorplan script now takes those counts from the settings.

Size
~~~~

The requirements estimate about 80,000 placed instances. That figure counts
logic only. At LANES = 2 synthesis gives 79,942 standard cells (runs
signoff-r4 and signoff-r5), which is the estimate. The routed layout of
release 1.1 (run signoff-r5, commit 86fc48a) places 98,375 instances without
the macros and fill, and the rest comes from the layout's own cells, counted
by ``make breakdown`` by the names that each stage gives them:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.0
     - made by
   * - logic
     - 78,062
     - 78,483
     - synthesis, after the scan swap and design repair
   * - taps and row end caps
     - 8,889
     - 8,889
     - floorplan
   * - hold buffers
     - 2,641
     - 7,602
     - hold passes of timing repair at placement, after the clock trees and
       on global routes, and the ECO stage (66 in 1.1)
   * - repair buffers
     - 7,595
     - 6,991
     - design and setup repair, the scan enable tree among them
   * - clock tree buffers
     - 1,015
     - 1,358
     - clock tree stage, with the fe_clk balance buffers
   * - port buffers
     - 169
     - 169
     - placement
   * - scan latches and reset gates
     - 4
     - 4
     - scan stitching

The hold buffers by endpoint and stage, and the repair cells by reason, are
in runs breakdown-r1 (release 1.0) and release-1.1.

Macros
~~~~~~

All pins of the three macros lie on their left edge, on M4.

* The eight store banks stand upright in a row along the north edge. Each bank
  has a 10 um channel in front of its pins, and the row spreads over the whole
  edge: 8 x (16.72 + 10) = 213.8 um of 273.5 um, which leaves a 7.5 um gap for
  cells beside each bank. A row packed in the middle left a corner pocket whose
  logic overflowed global routing (run record place-r0 to place-r3). The
  butterfly lanes, bank network and twiddle tables fill the band below.
* The eight profile banks stand in mirrored pairs along the south-east, two
  banks facing one 10 um channel, 173.8 um in all, below the profile unit.
* The FIFO sits on the west edge below the first store channel, at about
  mid-height, with its pins facing the ingress unit.
* Every macro has a 1 um halo. Soft blockages cover the channels so that the
  placer leaves room there for the bank registers and repair buffers, and the
  gaps beside the store banks are held to 30% density during global placement.

Pins
~~~~

Ingress pins are on the west edge, the report link (with ``rpt_clk``) on the
east edge, and clocks, resets and scan on the south edge. Each edge keeps its
pins clear of the macros that are flush with it.

Every port but the two clock inputs has a buffer of its own beside its pin,
the forwarded ``rpt_clk`` and the scan ports included.

Power grid
----------

The chip feeds VDD and VSS only through the block's M7 straps, and with nothing
above M7 it reaches them only where they meet the north and south edges. The
M7 straps run north to south and are the block's supply pins, and the IR
analysis feeds them at their ends (design review R7).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD/VSS pair (um)
     - share of tracks
   * - M1, M2
     - rails
     - 0.018
     - row
     -
   * - M5
     - vertical
     - 0.792
     - 5.12
     - 37.5%
   * - M6
     - horizontal
     - 0.544
     - 7.68
     - 18.3% (limit 20%)
   * - M7
     - vertical
     - 0.544
     - 5.12
     - 27.5% (limit 30%)

A 0.544 um strap with its wide-metal spacing blocks 11 tracks of M6 or M7, which
gives the shares above; they are figures of the settings and are measured again
on the routed layout. The macros' M4 supply bars are tied to the M5 straps that
cross them. V6 cuts use a pitch of 0.34 by 0.08 um, since stacked cuts at the
default pitch break the cut spacing rule.

Near the west edge the grid has extra straps, halfway between the regular
ones: two VDD/VSS pairs on M7 over the FIFO and 16 pairs on M5 over the first
58 um of the core. They serve the FIFO, which draws its power at mid-height on
that edge, with grid on one side of it only and about 90 um from the nearest
strap ends. Without them, sign-off's IR check found the largest drop of both
rails at the FIFO (VDD 3.63%, VSS 3.04%, run signoff-r3). Most of that drop
lies in the straps between the FIFO and the strap ends, not in its own vias:
an IR run of the same placement with lossless M4 bars and V4 cuts took less
than a tenth of it off (run grid-r1). Each extra M7 strap blocks 11 more
tracks, so the M7 share rises to 28.5% by the settings. The extra M5 straps
also cross the FIFO's M4 bars, which gives each bar three or four vias to each
net. Moving the FIFO to the south-west corner would shorten its way to the strap
ends as well, but in a placement without scan stitching it cost the ingress
paths about 20 ps and the placed wire length 5% (run grid-r1), so it stays at
mid-height.

The limit is 3% of 0.7 V, 21 mV, on each rail at the typical corner. The macros
draw 41 mW (eight 3.0 mW, eight 2.0 mW and 1.0 mW), and until a workload gives
the cells' power they take a planning figure of 20 mW spread by cell area. The
grid was sized by an IR run at the floorplan (macros alone: VDD 1.31%, VSS
1.23%) and checked after placement with the cells (VDD 2.27%, VSS 1.96%, run
lanes-2). These figures rest on the SRAMs' stated power and the planning
figure, so they are estimates.

Sign-off's IR check adds those figures to the macros' Liberty power at the
bench's workload, which gives the FIFO 5.4 mW while its clock pins switch on
every cycle. With the west-edge straps it reads the FIFO at 18.8 mV on VDD
(2.69%, against 25.4 mV before) and 16.1 mV on VSS (2.30%, the worst of that
rail), but VDD still fails at 21.2 mV (3.03%) at a clock leaf buffer of 33 uW
beside store bank 5 (run grid-r1). That buffer sits on a row piece whose
nearest VDD strap is 3.6 um away, since the strap over the bank's edge is cut
with its halo, and the rails and their via stacks add about 4 mV to the 17 mV
that the grid drops at that height.

Row ends
~~~~~~~~

The same holds at every row piece that ends at a macro halo or at the core
edge. The regular straps fall wherever the macro positions leave them, so an
end could lie up to 4.4 um of rail from its nearest strap of one net (VDD 3.7
um beside store bank 5, 4.2 um beside bank 7, 3.8 um at the east core edge).
A regular strap that reaches into the halo does not help either, because pdngen
keeps few or none of its via stacks to the rails there.

We therefore give such an end a narrow M5 strap (0.216 um) for each net that
has no strap lying wholly outside the halo within 1 um of the end. The strap
starts 0.1 um inside the end and keeps 0.3 um from every other strap, since
pdngen left out straps that were only 0.1 um from another one. Where a regular
strap stands at the end, the new one is moved past it, by at most 2 um. The
grid script finds the ends from the placed macros, so the straps follow any
move of the macros. The present floorplan gets 30 of them, all full height,
which takes about 4% more of the M5 tracks and leaves the M6 and M7 shares
unchanged. Ends among the west-edge straps have no room for another one, so
the west core edge and four ends beside store banks 0 and 1 keep up to 3.1 um
of rail.

The flow's IR estimate of the routed layout before the ECO stage (run
grid-r2) was read twice, once as ``make ir-estimate`` computes it and once with 33 uW, the power of
the leaf buffer that sign-off found, given to the cell nearest each of the 30
row ends. The local part of the drop is the drop at that cell less the median
drop of the cells within 3 um of it.

.. list-table::
   :header-rows: 1

   * - figure
     - without row-end straps
     - with row-end straps
   * - estimate, worst VDD / VSS
     - 16.7 / 14.5 mV
     - 15.9 / 13.9 mV
   * - estimate with the row-end probes, worst VDD / VSS
     - 21.9 / 18.6 mV
     - 16.8 / 14.7 mV
   * - probe beside store bank 5 (east), VDD drop and its local part
     - 15.7 and 5.2 mV
     - 6.7 and 0.6 mV
   * - largest local part at the ends east of the west straps, VDD / VSS
     - 6.0 / 6.9 mV
     - 2.8 / 2.8 mV
   * - FIFO, worst estimate VDD / VSS
     - 12.3 / 10.0 mV
     - 12.3 / 10.0 mV
   * - M7 and M6 strap shares of the routed tracks
     - 28.1% and 17.9%
     - 28.1% and 17.9%
   * - core_clk setup slack at SS after routing
     - +18.0 ps
     - +34.5 ps

Both layouts come from the same netlist. The one with the straps was placed,
clocked and routed again after the new grid stage, so part of the timing
difference is placement noise. The estimate spreads the cell power by
area and reads about 25% above sign-off, so these figures compare the two
grids and do not predict sign-off's result. The feed points stay on the M7
strap ends and did not change.

Timing budget
-------------

The core period is 740 ps at SS with 22.2 ps of setup uncertainty and 5% OCV on
cells and nets, and 10% on the SRAMs, whose timing view is typical only. The
SRAM read (218 ps in its view, 240 ps with the derate) fills one stage with its
output register, so every SRAM is registered on both sides. The IFFT's nine
stages from read request to write request are listed in *IFFT schedule*. The
twiddle table reads are the paths with the least slack once wires are real
(run record place-r5), and placement repairs setup with 30 ps in hand to cover
the wires that routing adds. Half-rate paths have 1,480 ps and the front-end
crossings a bound of one core period (see the constraints).

Verification
------------

* The Python reference model (``model/``) is bit-exact to the RTL arithmetic of
  this document, unit by unit. ``model/bank_schedule.py`` walks every cycle of
  every pass at two to five lanes and fails on a bank shared by a read and a
  returning write; ``model/r4_sweep.py`` runs the R4 sweep. Both have tests
  that show them failing on a bad mapping or without the stall.
* The top-level testbench is written from the interface specification and
  compares every report beat with vectors that the model generates
  (``scripts/gen_cases.py`` into ``tests/cases/``). Its runs, their purpose and
  the review findings they cover are listed in the design review table.
* A second build of the bench (``[[extra_bench]]`` in ``signoff/prs_engine.toml``)
  binds ``tests/fifo_macro_clocks.sv`` into the FIFO macro's model for the
  three reset cases. A run fails when either port of the macro is clocked in a cycle
  where its address does not advance, or advances without a clock edge.
  Sign-off's coverage and mutants checks run this build, which is not counted
  at a release.
* Sign-off runs the bench on the RTL, its coverage and its mutants. Gate-level
  simulation, equivalence, crossings and the layout checks follow the routed
  design.

Two of sign-off's 30 mutants survived the bench of release 1.0 (CI run ci-1),
and we found no test that can catch them at the ports:

* ``rtl/phase_tracker.sv:43``, ``core_rst`` stuck at 0 as the select of the
  rate register's reset value. The register still loads on every reset cycle,
  and from the second one on its input is 0, because the tracker pipeline is
  then in reset too. Only a reset of one core cycle would leave a stale rate,
  and the interface specification requires at least 8 ``fe_clk`` cycles. A
  direct copy of the fault, with the rate's reset removed, fails the bench's
  ``core_reset`` run at the read-back of stream 0's rate.
* ``rtl/prs_fifo.sv:131``, the FIFO macro's read enable stuck at 1. The macro
  is then clocked and read on every core cycle, but its output is taken only when a read
  was issued, so the fault costs power and changes no port. Since the macro's
  clocks running only on a read or a write are part of the power intent, the
  check in ``tests/fifo_macro_clocks.sv`` (the second build above) now kills
  it, and ``tests/test_fifo_macro_clocks.py`` shows the check failing with
  either enable held at 1. The release bars count the design's own bench
  alone, so a release run still lists this mutant as a survivor.
