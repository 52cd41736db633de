Run eco-trial-r1: the trial change mapped, routed, timed and signed off on the 1.2 base
=======================================================================================

What was run, on this machine:

* The record run signoff-r7 (``runs/signoff_r7.rst``): ``make signoff
  RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` from a clean clone of commit
  ``36d137e`` with the lock beside it. After the base's sign-off run, its
  steps ``eco-trial-timing`` (mapping, global and detailed route, splice,
  held-net comparison, timing and the ECO report) and
  ``eco-trial-test-routed`` ran on that clone's base and passed. Its step
  ``eco-trial-signoff`` was killed by the kernel's out-of-memory killer nine
  minutes in, when the release run had been started beside it.
* In the same clone, after the release run: ``make eco-trial-signoff
  SIGNOFF_JOBS=8`` alone (93 minutes), and then the listing of
  ``make eco-trial-drc-windows``, run with ``scripts/drc_window_nets.py`` of
  commit ``89aee2f`` (the commit that adds it) on the clone's files.
  Every figure below comes from that clone unless it says otherwise.
* Before the record run, in the main checkout on the same base (the base's
  ``final.def`` of both builds has the same SHA-256): ``make eco-trial
  THREADS=6``, ``make eco-trial-test-routed`` and a partial trial sign-off
  (``--only frozen,equiv,rtl``), whose figures agreed with the record run's.

The change
----------

The trial stops ``HEADER_ERRORS`` (counted in the ingress parser) at 0xFFFF
and keeps a sticky overflow flag, read back as bit 16 of the register through
the configuration unit (``eco/trial/rtl.patch``). The gate-level change is
``eco/trial/change.eco``: 30 gates and 2 flops. A registered full flag sets on
a header error at 0xFFFE, and the overflow flag on a header error while full.
With the full flag set, q0 is masked at the root of the increment's carry
chain and in bit 1's increment, and bit 0's increment becomes q0, so the
counter holds without its enable being touched.

The base's enable and hold terms into the counter have only 47 ps of setup
slack at SS, and every spare island lies 12 to 25 um from the counter, so no
gate can sit in series with them. Five structures were mapped and timed on
this base (the first four in earlier sessions of the stage, the last one
committed):

============================================================  ===============
structure                                                     func setup, SS
============================================================  ===============
all-ones tree gating the enable (run eco-trial-r0)            -20.4 ps
header_error's two terms forced low through slack-rich
inputs, with copies of the unforced terms for their other
loads                                                         -38.0 ps
a registered full flag that masks the increment's carry
chain with an AND2 on q0, taps on the reset net               -3.8 ps
the same, reset taken once from its complement, flags and
bit 0's gates bound to island i012                            -25.9 ps
the same, the chain's root masked by a NOR2 of the flop's
own complement and the full flag                              +31.5 ps
============================================================  ===============

In the fourth row, q0's inverter (an INVx1 beside the counter) drove the
masking AND2 in island i012, the XOR2 of bit 0 there and the first gate of
the 0xFFFE tree in i019, 11.6 fF in all: 72.8 ps for the inverter and 62.2 ps
for the AND2 behind its 111 ps slew, against 26.3 ps for the inverter in the
base. The committed change takes the counter flop's own complement into a
NOR2 (an AOI21 of i012 with A2 high) with the full flag, whose true
polarity comes from an inverter of the flag in the same island, so the
chain's root is one stage from the flop, and q0's inverter is off the chain.
The mapping gained the AOI21 and AOI22 forms of a NOR2 and of an inverter
for it.

ECO report
----------

From ``build/eco_trial/reports/eco_trial.txt`` of the record clone::

  nets rerouted        74
  router violations    0
  antenna violations   0 after 0 repair rounds
  unrouted nets        0
  held nets            93105, 0 differing from the base
  longest new net      net8361, 153.8 um
  global route         2 s
  detailed route       21 s
  by type:   ao22 2, aoi21 1, aoi22 1, inv 1, nand2 7, nor2 7, oai21 5,
             oai22 1, or2 3, sdfh 2, xnor2 1, xor2 1
  by island: i006 3, i007 1, i011 1, i012 14, i019 6, i020 4, i028 2, i084 1

The farthest point of a gate from its spare was 37.88 um (reach 40 um).
``net8361`` is a base net (a branch of the scan enable) that took the new
flops' ``SE`` pins and was routed again whole. The two flops joined two
different chains, so two chains hold 1,073 flops and the others 1,072:

* ``full``: clock leaf ``clknet_leaf_34__018758_`` (nearest flop
  ``header_errors[3]``, 11.7 um), hop ``aborts[7]`` to ``aborts[2]``.
* ``overflow``: clock leaf ``clknet_leaf_35__018758_`` (``header_errors[2]``,
  14.8 um), hop ``cmd[4]`` to ``cmd[3]``.

Timing of base and trial with the stage's own extraction, each mode and
corner in a session of its own (worst slack of any group):

=====  ======  ======================  ==================
mode   corner  setup, base / trial     hold, base / trial
=====  ======  ======================  ==================
func   SS      +39.5 / +31.5 ps        +25.6 / +25.6 ps
func   TT      +147.4 / +141.7 ps      +14.6 / +14.6 ps
func   FF      +190.9 / +189.2 ps      +9.8 / +9.8 ps
shift  SS      +4,450.9 / +4,451.1 ps  +10.4 / +10.8 ps
shift  TT      +4,543.8 / +4,543.9 ps  +9.8 / +10.1 ps
shift  FF      +4,595.0 / +4,595.1 ps  +9.8 / +9.6 ps
=====  ======  ======================  ==================

Every floor of the stage is met. The worst functional setup endpoints at SS::

  func SS setup  49.4 -> 31.5  header_errors[15]/D
  func SS setup  54.3 -> 35.9  header_errors[14]/D
  func SS setup     - -> 37.0  spare_i012_sdfh_0/D   (full)
  func SS setup  48.3 -> 41.1  header_errors[4]/D
  func SS setup  52.2 -> 42.2  header_errors[8]/D
  func SS setup     - -> 49.5  spare_i012_sdfh_1/D   (overflow)

The worst path now starts at the full flag: its QN (SDFHx1, five loads with
the scan hop, 7.0 fF, 101.9 ps), the flag's inverter (31.7 ps), the NOR2's
B input (33.8 ps) and the chain. The path from q0's flop through the NOR2 has
+51.4 ps.

Behaviour
---------

``make eco-trial-test-routed`` on the routed trial (step of the record run):
``header errors: pass, 65537 errors, 360818 core cycles``. 65,535 errors read
0x0000FFFF, 65,536 and 65,537 read 0x0001FFFF, and a core reset reads 0. The
change's synthesis adds exactly the two registers ``header_errors_full`` and
``header_errors_overflow`` and removes none (``PASS register difference``).

Sign-off of the trial
---------------------

``signoff run signoff/eco_trial.toml --only
frozen,equiv,rtl,timing,layout,decks,function -j 8 --out
build/signoff/eco_trial`` (``build/signoff_eco_trial.log``)::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  SIGNOFF PARTIAL eco_trial (not signed off): 24 passed; not applicable:
  antenna; not run: lock, size, structure, crossings, rebuilt, levels,
  goals, faults, record

Every group it ran passed: bench, placement, design, coverage, frozen, grid,
lvs, equiv, electrical, parasitics, slack, corners, power, exceptions,
constrained, clocks, sdc, macros, ir, routing, mutants, drc, gatesim and rtl.
PARTIAL is the verdict that ``--only`` gives. The ``rtl`` check notes that 621
of 53,392 compare points rest on 20,000 random cycles, not on a proof.

``frozen`` compared the trial's DEF with the base's ``final.def``: ports,
base layers, placement, pins, pin order and outline passed, with these
figures::

  cells_added     0
  cells_removed   0
  cells_moved     0
  cells_resized   0
  nets_rerouted   74

Setup and hold of the trial layout in sign-off, worst of all endpoints (from
the timing tables of the run, ``timing/MODE/CORNER/sta.tsv``):

=====  ======  ============  ===========
mode   corner  setup         hold
=====  ======  ============  ===========
func   SS      +32.1 ps      +25.5 ps
func   TT      +148.8 ps     +14.6 ps
func   FF      +189.1 ps     +9.2 ps
shift  SS      +4,451.2 ps   +10.8 ps
shift  TT      +4,543.8 ps   +10.1 ps
shift  FF      +4,595.1 ps   +9.2 ps
=====  ======  ============  ===========

The worst setup endpoint at SS is ``header_errors[15]/D`` (+32.1 ps), then
``header_errors[14]/D`` (+36.5 ps) and the full flag's ``D`` (+37.5 ps), so
every floor of +30 ps of setup at SS and +7.5 ps of hold is met, the new
flops' clock leaves and scan hops included. The base's figures in the same
sign-off (run signoff-r7) are +40.1 ps and +9.2 ps.

DRC windows against the touched nets
------------------------------------

The DRC deck ran on 107 of the die's 532 windows with 0 violations. Of the 74
rerouted nets, 54 lie at least in part in a judged window and 20 in none
(``build/eco_trial/reports/drc_window_nets.txt``). Most of the 20 run inside
and beside island i012, where 14 of the change's cells sit; ``eco_top_b1``
and the two tie nets of i020 lie at island i020::

  _005300_ _005323_ clknet_leaf_34__018758_ eco_bit0_next eco_carry_q0
  eco_full eco_full_d eco_full_keep_n eco_full_kept eco_full_qn
  eco_full_set_n eco_overflow_d eco_overflow_kept eco_reset eco_top_b1
  eco_top_kept spare_i012_hi spare_i012_lo spare_i020_hi spare_i020_lo

The router reported no violation on them, but sign-off's deck did not judge
their wiring; a run with another ``--seed`` might draw those windows and was
not made.

Not run: a chain check and a shift run of the trial layout (the project's
chain check and shift run judge the base only).
