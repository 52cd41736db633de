Run eco-trial-r1: the trial change mapped, routed and timed on the 1.2 base
===========================================================================

What was run, on this machine, on the base with spare cells built by
``make gds THREADS=8`` (the same base as run signoff-r6):

* ``make eco-trial THREADS=6`` with ``eco/trial/change.eco`` and
  ``eco/trial/rtl.patch`` of commit ``9b5a229``, and ``make eco-trial-synth``.
* ``make eco-trial-test`` (the patched RTL) and ``make eco-trial-test-routed``
  (the netlist of the trial's routed database).
* ``make eco-trial-signoff SIGNOFF_JOBS=5``, stopped by hand after 66 minutes
  so that the record run of release 1.2 had the cores. Six groups had passed
  by then; the rest did not finish.

The record run signoff-r6 ran the same stage from its clean clone of
``9b5a229`` (``make signoff`` step eco-trial-timing) and gave the same
report: 73 nets rerouted, the longest ``net606`` at 155.5 um, and
functional setup at SS -25.9 ps, so that step failed on the floor. Its trial
sign-off was still running when this record was written.

The change
----------

The first trial (run eco-trial-r0) gated the counter's enable with a
five-level all-ones tree of spare gates and missed setup at SS by 50 ps. The
base's enable and hold terms into the counter have only 47 ps of slack at SS,
and every spare island lies 12 to 25 um from the counter, so no gate can be
put in series with them. Three other structures were mapped and timed:

============================================================  ===============
structure                                                     func setup, SS
============================================================  ===============
all-ones tree gating the enable (eco-trial-r0)                -20.4 ps
header_error's two terms forced low through slack-rich
inputs, with copies of the unforced terms for their other
loads                                                         -38.0 ps
a registered full flag that masks the increment's carry
chain, taps on the reset net                                  -3.8 ps
the same, reset taken once from its complement, flags and
bit 0's gates bound to island i012                            -25.9 ps
============================================================  ===============

The third row had the best slack but its four taps on the core reset's
buffer tree took the ``u_gate_ifft`` clock gate's enable from +59.6 to
+26.2 ps, so it missed the floor there as well. The last row is the change
as committed. Its RTL sets a full flag on a header error at 0xFFFE and the
overflow flag on a header error while full. With the flag set, q0 is masked
at the root of the carry chain and in bit 1's increment, and bit 0's
increment becomes q0, so the counter holds without its enable being
touched. 29 gates and 2 flops were mapped, against the (19, 1) that the
likely-change list of ``flow/spares.json`` gives for this change.

The first routed behaviour run failed twice: at 65,536 and 65,537 errors the
response's header beat carried bit 16. The read-back term had gone onto a
factor of bit 16 that also holds in the header beat. The term is now cut to
the data beat of a register read, and the run passes.

ECO report
----------

From ``build/eco_trial/reports/eco_trial.txt``::

  nets rerouted        73
  router violations    0
  antenna violations   0 after 0 repair rounds
  unrouted nets        0
  held nets            93105, 0 differing from the base
  longest new net      net606, 155.5 um
  global route         3 s
  detailed route       24 s
  by type:   and2 1, ao22 2, inv 1, nand2 7, nor2 7, oai21 5, oai22 1,
             or2 3, sdfh 2, xnor2 1, xor2 1
  by island: i006 3, i007 1, i011 1, i012 13, i019 6, i020 4, i028 2, i084 1

The farthest point of a gate from its spare was 37.88 um (reach 40 um).
``net606`` is a base net (the scan enable branch) that took the new flops'
``SE`` pins and was routed again whole. The two flops joined two different
chains, so two chains hold 1,073 flops and the others 1,072:

* ``full``: clock leaf ``clknet_leaf_34__018758_`` (nearest flop
  ``header_errors[3]``, 11.7 um), hop ``aborts[7]`` to ``aborts[2]``.
* ``overflow``: clock leaf ``clknet_leaf_35__018758_`` (``header_errors[2]``,
  14.8 um), hop ``cmd[4]`` to ``cmd[3]``.

Timing of base and trial with the stage's own extraction, each mode and
corner in a session of its own:

=====  ======  ======================  ==================
mode   corner  setup, base / trial     hold, base / trial
=====  ======  ======================  ==================
func   SS      +39.5 / -25.9 ps        +25.6 / +25.6 ps
func   TT      +147.4 / +140.5 ps      +14.6 / +14.6 ps
func   FF      +190.9 / +190.9 ps      +9.8 / +9.8 ps
shift  SS      +4,450.9 / +4,451.1 ps  +10.4 / +10.8 ps
shift  TT      +4,543.8 / +4,543.9 ps  +9.8 / +10.1 ps
shift  FF      +4,595.0 / +4,595.1 ps  +9.8 / +9.7 ps
=====  ======  ======================  ==================

Every hold floor is met. Functional setup at SS misses the +30 ps floor at
three counter bits behind the carry chain::

  func SS setup  53.8 ->  -6.7  header_errors[13]/D
  func SS setup  54.3 -> -21.5  header_errors[14]/D
  func SS setup  49.4 -> -25.9  header_errors[15]/D
  func SS setup     - ->  35.8  spare_i012_sdfh_0/D   (full)
  func SS setup     - ->  50.1  spare_i012_sdfh_1/D   (overflow)

The chain had 117 ps of slack in the base. q0's inverter now drives the
wire to island i012 (12 um away) and to the tree's first gate in i019, and
the masking AND2 sits in i012, so the chain's root arrives about 120 ps
later. What limits the trial is the distance from the counter to the nearest
islands: a gate on either of the counter's two near-critical paths costs two
wires of 12 um or more.

Behaviour
---------

``make eco-trial-test-routed`` on the routed trial: ``header errors: pass,
65537 errors, 360818 core cycles``. 65,535 errors read 0x0000FFFF,
65,536 and 65,537 read 0x0001FFFF, and a core reset reads 0. The same bench
passes on the patched RTL (``make eco-trial-test``). The change's synthesis
adds exactly the two registers ``header_errors_full`` and
``header_errors_overflow`` (``PASS register difference``).

Sign-off of the trial (incomplete)
----------------------------------

``signoff run signoff/eco_trial.toml --only
frozen,equiv,rtl,timing,layout,decks,function`` had passed these groups when
it was stopped::

  PASS  design       14 of 14 items passed
  PASS  placement    4 of 4 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  frozen       6 of 6 items passed
  PASS  lvs          7 of 7 items passed

``frozen`` passed against the base's ``final.def`` with ports, base layers,
placement, pins, pin order and outline kept. The run was stopped before its
report was written, so the frozen figures (cells added, removed, moved and
resized, nets rerouted) were not recorded, and equiv, rtl, timing, the DRC
of the layout group and the function group have no verdict. From the stage's
own timing the timing group would fail on functional setup at SS. Which of
the touched nets lie in the windows that sign-off's DRC judged was not read,
since the DRC did not finish.

Not run or not finished: the trial's sign-off as above, a chain check and a
shift run of the trial layout (the project's chain check judges the base
only).
