PRS engine interface
====================

``prs_engine`` takes PRS resources, configuration and read-back requests as
tagged packets on a 64-bit valid/ready ingress link clocked by ``fe_clk``, and
returns measurement reports and read-back responses as packets on a 64-bit
valid/ready report link clocked by the forwarded half-rate clock ``rpt_clk``.
This document gives everything that is seen at the ports, fully enough to
verify the block from. The arithmetic behind the report fields is in the design
plan (*PRS carrier-phase engine: design plan*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.35 GHz
   * - ``fe_clk``
     - in
     - 1
     -
     - south
     - front-end clock, 245.76 MHz, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low (core and half-rate domains)
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - south
     - front-end reset, active low
   * - ``ing_valid``
     - in
     - 1
     - fe_clk
     - west
     - ingress beat valid
   * - ``ing_ready``
     - out
     - 1
     - fe_clk
     - west
     - ingress beat accepted when high with ing_valid
   * - ``ing_data``
     - in
     - 64
     - fe_clk
     - west
     - ingress beat
   * - ``ing_last``
     - in
     - 1
     - fe_clk
     - west
     - last beat of a packet
   * - ``rpt_clk``
     - out
     - 1
     -
     - east
     - forwarded half-rate clock, 675 MHz
   * - ``rpt_valid``
     - out
     - 1
     - rpt_clk
     - east
     - report beat valid
   * - ``rpt_ready``
     - in
     - 1
     - rpt_clk
     - east
     - report beat taken when high with rpt_valid
   * - ``rpt_data``
     - out
     - 64
     - rpt_clk
     - east
     - report beat
   * - ``rpt_last``
     - out
     - 1
     - rpt_clk
     - east
     - last beat of a report packet
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - south
     - scan chain outputs; tied low in the RTL, and the last flop of each
       chain once the chains are stitched, so they carry no meaning in
       functional mode

A beat moves on a rising edge of its link's clock when valid and ready are both
high. The sender must hold valid, data and last stable until the beat moves,
except when a reset port falls (see *Entry and release*).
While ``rpt_valid`` is low, ``rpt_data`` and ``rpt_last`` are 0. Every output
comes from a register inside the block, except that ``rpt_data`` and
``rpt_last`` pass one AND gate with ``rpt_valid``. ``rpt_ready`` is the one input that reaches logic
before a register, because a sender on a valid/ready link must know on the same
edge whether its beat moved. It drives only the load enables of the report
link's output registers and the report unit's next-beat logic.

Ingress packets
---------------

A packet is one header beat followed by ``length`` payload beats; ``ing_last``
is high on its last beat and on no other. Packets of all kinds are handled in
arrival order.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - tag
   * - 59:48
     - length, the number of payload beats
   * - 47:0
     - fields of the tag

.. list-table::
   :header-rows: 1

   * - tag
     - packet
     - length
     - header fields
     - payload
   * - 0
     - NULL
     - 0
     - none
     - none
   * - 1
     - WRITE
     - 1
     - 7:0 register address
     - data in bits 31:0
   * - 2
     - READ
     - 0
     - 7:0 register address
     - none
   * - 3
     - RE block
     - ceil(n_re / 2)
     - see below
     - two REs a beat
   * - 4 to 15
     - unknown
     -
     -
     -

RE block header fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - trp (0 to 15)
   * - 43
     - antenna (0 or 1); stream = {trp, antenna}
   * - 42:39
     - symbol l within the slot (0 to 13)
   * - 38
     - first: the first RE block of an occasion of this stream
   * - 37
     - last: the last RE block of the occasion
   * - 36:27
     - sfn, system frame number (0 to 1,023)
   * - 26:19
     - slot within the frame (0 to 159)

An RE payload beat holds RE 2j in bits 31:0 and RE 2j+1 in bits 63:32; each RE
has I in its low 16 bits and Q in its high 16 bits, two's complement. The REs
of a block are in increasing subcarrier order. The number of REs is
``n_re = n_prb * 12 / K`` with the TRP's configured bandwidth and comb size.

Bits that no field of the tag uses, and bits 63:32 of a WRITE payload, are
ignored.

Occasions
~~~~~~~~~

An occasion of a stream is a sequence of RE blocks of that stream, the first
with ``first`` set and the last with ``last`` set (one block may carry both).
Blocks of one occasion are not interleaved with RE blocks of another stream;
WRITE, READ and NULL packets may come between them. The TRP's configuration is
sampled when the header of the first block is accepted, after every earlier
WRITE has taken effect. ``sfn`` and ``slot`` of the first block give the
occasion's time; the descrambler uses each block's own ``slot`` and ``l``.

Header errors
~~~~~~~~~~~~~

A packet is rejected, and counted in ``HEADER_ERRORS``, when:

* its tag is unknown;
* its length differs from the length its tag requires (for an RE block, from
  ceil(n_re/2) with the configuration of the stream's occasion);
* ``ing_last`` comes before the last beat of the length, or is missing on it;
* an RE block has a symbol index ``l - l_start`` outside 0 to 11;
* an RE block without ``first`` belongs to no open occasion or to another
  stream than the open one.

After a header error the parser discards beats up to and including the next
beat with ``ing_last``; when the beat on which the error is found carries
``ing_last`` itself, the discard ends with it. A rejected RE block adds nothing
to the store when the error is found on its header, and a rejected first block
leaves the open occasion as it was. An error found on a payload beat of an RE
block (an early ``ing_last``, or none on the last beat of its length) aborts
the block's occasion (see *Aborted occasions*), which counts in both
``HEADER_ERRORS`` and ``ABORTS``.

A NULL packet of length 0 with ``ing_last`` on its header is discarded without
effect. Any other NULL is a header error.

Registers
---------

Registers are 32 bits wide, with an 8-bit address. A WRITE takes effect when the
packet is parsed, in arrival order with the other WRITEs. A READ returns the
value held when its response is formed (see *Order of reports and
responses*). Reads of unlisted addresses return 0; writes to them and to
read-only registers are ignored. Fields not listed read as 0.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x50525331
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_3330
     - 1:0 mu (slots per frame = 10 << mu); 7:4 threshold_shift; 10:8
       peak_shift; 15:11 beta_shift (31 freezes the rate)
   * - 0x03
     - TRANSFORM_CYCLES
     - RO
     - 0
     - 15:0 core cycles of the last transform, from its start to its end
   * - 0x04
     - REPORTS
     - RO
     - 0
     - 15:0 measurement reports formed, aborted ones included (wraps)
   * - 0x05
     - ABORTS
     - RO
     - 0
     - 15:0 occasions aborted (wraps)
   * - 0x06
     - HEADER_ERRORS
     - RO
     - 0
     - 15:0 packets rejected (wraps)
   * - 0x07
     - SLIPS
     - RO
     - 0
     - 15:0 reports with the slip flag (wraps)

The reset value of CONTROL gives mu = 0, threshold_shift = 3, peak_shift = 3
and beta_shift = 6. A change of CONTROL applies to each unit from the next
occasion that the unit starts, so for occasions in flight the order is free.
The phase unit takes ``mu`` and ``beta_shift`` at each request, so the ramp and
the update of one occasion in flight may use different values. After a change
of ``mu``, write each TRP's LAYOUT, PROCESS, RATE_SEED or START, so that every
stream restarts.

REPORTS and SLIPS count a report on the edge where its last beat enters the
report link's output register. A READ of either therefore counts exactly the
reports whose causes arrived before the READ.

Per-TRP configuration
~~~~~~~~~~~~~~~~~~~~~

Four registers for each TRP t, at ``0x40 + 4*t + r``; all reset to 0.

.. list-table::
   :header-rows: 1

   * - r
     - name
     - access
     - fields
   * - 0
     - LAYOUT
     - RW
     - 11:0 seq_id (n_ID); 13:12 comb code (0: K = 2, 1: 4, 2: 6, 3: 12);
       17:14 k_offset (0 to K-1); 21:18 l_start; 30:22 n_prb (24 to 272,
       n_prb * 12 divisible by K)
   * - 1
     - PROCESS
     - RW
     - 3:0 ingress_shift; 14:4 window_word (first word of the 128-tap
       window); 18:15 occasions (profile length, 0 means never restart)
   * - 2
     - RATE_SEED
     - RW
     - 31:0 rate seed, signed, in 2^-24 cycle per slot
   * - 3
     - START
     - RW
     - 11:0 start_prb, the resource's first PRB above point A
       (dl-PRS-StartPRB, 0 to 2,176)

A WRITE to LAYOUT, PROCESS, RATE_SEED or START of TRP t marks both streams of
the TRP for restart: the next occasion of each stream starts a new profile and
a new tracker (``restart`` in the design plan).

Per-stream tracker state
~~~~~~~~~~~~~~~~~~~~~~~~

Four read-only registers for each stream s, at ``0x80 + 4*s + r``; all reset
to 0.

.. list-table::
   :header-rows: 1

   * - r
     - name
     - fields
   * - 0
     - PHASE
     - 15:0 phase fraction in 2^-16 cycle; 16 initialized
   * - 1
     - CYCLES
     - 31:0 integer cycle count, signed
   * - 2
     - RATE
     - 31:0 rate, signed, 2^-24 cycle per slot
   * - 3
     - TIME
     - 16:0 time of the last update in slots

A restart at an occasion without a first path clears ``initialized`` and leaves
the rest of the tracker as it was; the next measured occasion starts it from
the rate seed (*Carrier-phase tracking* in the design plan).

Report packets
--------------

``rpt_last`` marks the last beat of each packet. Unlisted bits are 0.

Measurement report (three beats)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63:60
     - tag = 1
   * - 0
     - 59:55
     - stream
   * - 0
     - 54:45
     - sfn of the occasion
   * - 0
     - 44:37
     - slot of the occasion
   * - 0
     - 36:31
     - transform exponent
   * - 0
     - 30:27
     - profile occasion count after this occasion
   * - 0
     - 3
     - aborted: the occasion was not measured
   * - 0
     - 2
     - no first path
   * - 0
     - 1
     - slip: residual above a quarter cycle
   * - 0
     - 0
     - measured: a first path was found and the tracker updated
   * - 1
     - 20:0
     - first-path delay in 1/256 tap (tap = 1/(8192 * subcarrier spacing))
   * - 1
     - 47:32
     - peak power, P_max >> 15
   * - 2
     - 15:0
     - tracker phase fraction after the update, 2^-16 cycle
   * - 2
     - 47:16
     - tracker integer cycle count after the update
   * - 2
     - 63:48
     - residual, signed, 2^-16 cycle

For an aborted occasion bit 3 is the only flag set, beats 1 and 2 are 0, and
the exponent and occasion count are 0. With no first path beat 1 holds only the
peak power and beat 2 is 0. At an occasion that starts the tracker (after a
core reset or a restart) the residual and the slip flag are 0.

Read-back response (two beats)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63:60
     - tag = 2
   * - 0
     - 7:0
     - register address
   * - 1
     - 31:0
     - register value

Order of reports and responses
------------------------------

Measurement reports and read-back responses leave in the order of their causes:
the header of an occasion's last RE block (or the event that aborted it) and the
READ packet. Where requests meet on one register or resource:

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - WRITE to a TRP whose occasion is in flight
     - the occasion keeps the configuration sampled at its first block; the
       write applies from the TRP's next occasion, which restarts its profile
       and tracker
   * - READ of tracker state while the stream is being updated
     - the response shows every update of occasions whose last block arrived
       before the READ, and none of later ones
   * - READ of a configuration register after a later WRITE to it
     - the response shows the value when it is formed, so a WRITE that arrives
       after the READ but before an earlier report has left is included
   * - measurement report and read-back response ready together
     - the one whose cause arrived first leaves first; packets never interleave
   * - ingress and IFFT on the working store
     - the store has one owner at a time; RE beats of the next occasion wait
       in the FIFO until the transform and the window read-out have ended, and
       ``ing_ready`` falls once the FIFO is full
   * - WRITE and READ with an RE block in the FIFO behind a transform
     - they wait in arrival order behind the RE block; nothing overtakes

A report waits while ``rpt_ready`` is low, and the tracker update of the next
occasion of any stream waits behind it, so backpressure stalls the pipeline and
never reorders or drops a report.

A response is formed on the edge where its second beat enters the report
link's output register, and carries the register value held on that edge. Up
to 32 READs and occasions wait for the report link at a time, each counted
until its last beat has entered the link's output register. While 32 wait,
the parser holds its next command to the report unit (a WRITE, a READ or the
end of an occasion), and the ingress link backs up behind it.

Aborted occasions
~~~~~~~~~~~~~~~~~

An occasion is taken in from the parsing of its first block's header to the
parsing of the last beat of its last block. It is aborted by a front-end reset
while it is being taken in, by an RE block cut short or overrunning, or by an
accepted ``first`` block of any stream before its ``last`` block. Its partial
sum is discarded, its report has the aborted flag, ``ABORTS`` counts it, and its
profile and tracker are unchanged. A restart that the occasion took from a
configuration write stays marked for the stream's next occasion.

A front-end reset that arrives while the header of a first block waits for
earlier WRITEs or for the working store discards that header with the FIFO
contents. That occasion never starts and has no report.

Resets
------

Both resets are active low and may be asserted at any time, with the clocks
running. ``fe_clk`` runs at 245.76 MHz, and the figures in ns assume it. Each
is held low for at least 8 ``fe_clk`` cycles (32.6 ns), since the port is
closed from the front-end side: a core reset of 8 core cycles ends
before ``ing_ready`` has fallen, and a beat sent right after it would be taken
and then lost with the FIFO. At power-up
both are low together for at least 8 ``fe_clk`` cycles with both clocks
running, and ``ing_valid`` stays low until both have risen, since
``ing_ready`` is not defined before the reset has acted.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what survives
   * - ``core_rst_n``
     - core and half-rate logic: parser, store owner, IFFT, profiles (every
       stream empty), trackers (not initialized), configuration and counters
       to their reset values, the report link; both FIFO pointers, so the FIFO
       is emptied
     - nothing in the core and half-rate domains
   * - ``fe_rst_n``
     - front-end logic and both FIFO pointers; the parser, through its
       core-side copy; the occasion being taken in is aborted
     - configuration, trackers, profiles, counters, reports already queued

Entry and release
~~~~~~~~~~~~~~~~~

* ``ing_ready`` goes low at an ``fe_clk`` edge before any logic behind the
  port enters reset, and stays low until both domains are out of reset and the
  FIFO pointers are released. The last beat accepted before a reset is the
  last one that moved while ``ing_ready`` was high; beats still in the FIFO
  when a reset enters are discarded.
* A WRITE or READ that waits in the parser for the report unit when a
  front-end reset enters is discarded like the beats in the FIFO. An occasion
  whose last beat has been parsed is still reported.
* Either reset port is seen through two-stage synchronizers, so beats can
  still move at the first four ``fe_clk`` edges after it falls. From the fifth
  edge on ``ing_ready`` is low. It rises again at most 20 ``fe_clk`` cycles
  after the last edge of either reset port.
* The core and half-rate logic enter reset at most 35 ``core_clk`` cycles
  after ``core_rst_n`` falls.
* ``rpt_valid`` falls within one ``core_clk`` cycle after ``core_rst_n``
  falls, with no clock edge, at power-up too. ``rpt_data`` and ``rpt_last``
  are 0 whenever ``rpt_valid`` is low. The fall is asynchronous to
  ``rpt_clk``, so a beat that is offered at that moment may or may not have
  moved, and a report packet that is being sent ends without ``rpt_last``.
  ``rpt_valid`` stays low until ``ing_ready`` has risen after the reset and a
  new packet has been parsed.
* ``rpt_clk`` keeps running at half rate through a core reset. Its period is
  never shorter than two ``core_clk`` cycles. The one period that ends within
  six ``core_clk`` cycles after ``core_rst_n`` rises can last three. At
  power-up its phase is set by that same period, so ``rpt_clk`` has a defined
  phase only from six ``core_clk`` cycles after ``core_rst_n`` first rises.
* After either reset the parser discards beats up to and including the first
  beat with ``ing_last``. When a reset port falls, the sender withdraws any
  beat that has not moved, and begins after the release with a one-beat NULL
  packet, so the first real packet is never lost.
* A READ in the first accepted packet after the NULL packet is answered
  normally.
