Release 1.1: area and power recovery on the frozen outline
===========================================================

Release 1.1 is the layout of commit 86fc48a: release 1.0's RTL, outline, pins
and power grid, with the hold repair, the clock tree, the scan chain order,
the extraction for timing and a Vt recovery stage changed (run recovery-r1).
Every 1.1 figure below comes from one clean-checkout build, run signoff-r5
(``runs/signoff_r5.rst``), and is measured by the project's scripts on its
routed layout: the counts and power groups by ``make breakdown``, the rest by
``make checks`` and sign-off. The release run on the same layout is
release-1.1. Release 1.0's figures come from signoff-r4 and, where the
breakdown was needed, from run breakdown-r1 on the build of signoff-r4.

Release run
-----------

After signoff-r5, ``make signoff-run RELEASE=1`` ran in the same clone on the
same layout (72 min at ``-j 10``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 22 figures with ``runs/signoff.csv`` as signoff-r5
wrote it, among them setup 0.037069 ns, hold 0.009638 ns, cell area 14,085
um2 and power 95.345 mW.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - release 1.1
     - met
   * - hold buffers at most half of 1.0's (by ``make breakdown``)
     - 7,602
     - 2,641 (34.7%)
     - yes
   * - placed instances without macros and fill, at most 99,000
     - 103,496
     - 98,375
     - yes
   * - full-load cell power at TT at least 4% under 1.0 (estimate)
     - 28.52 mW with wires; 23.46 mW without
     - 26.91 mW (-5.6%); 21.88 mW without wires (-6.7%, under 22.5 mW)
     - yes
   * - SLVT share not above 15.2%, leakage given
     - 15.2%; cell leakage 0.269 mW at TT, 2.02 mW at SS
     - 6.7%; 0.187 mW at TT, 1.52 mW at SS (before the Vt stage 15.4%, 0.255
       and 1.91 mW)
     - yes
   * - functional setup at SS in sign-off, at least +30 ps
     - +35.1 ps
     - +37.1 ps
     - yes
   * - hold in sign-off, at least +7.5 ps at SS, TT and FF, both modes
     - +13.8, +11.5, +7.6 ps
     - +18.7, +13.4, +9.6 ps
     - yes
   * - idle power at most 15% of full load
     - 5.6% (with wires)
     - 5.5%
     - yes
   * - flops behind clock gates at least 90%
     - 98.1%
     - 98.1%
     - yes
   * - IR drop at most 3% per rail (sign-off, estimate)
     - VDD 2.66%, VSS 2.03%
     - VDD 2.62%, VSS 2.06%
     - yes
   * - straps within 30% of M7 and 20% of M6
     - 28.1%, 17.9%
     - 28.1%, 17.9%
     - yes
   * - no shape on M8 or M9
     - none
     - none
     - yes
   * - scan shift through 16 chains
     - pass (placed netlist)
     - pass (routed netlist), 16 chains of 1,072 flops
     - yes
   * - routed equivalence
     - EQUIVALENT
     - EQUIVALENT
     - yes
   * - hand-off views, model comparison
     - all judged groups pass
     - all judged groups pass; report link 19 to 21 ps pessimistic, reset
       ports shown, not judged
     - yes

The power baseline changed during this work. The breakdown script showed that
the idle-power check had read power without the wires' capacitance, since the
router's power report sees an extraction only once it is read back as SPEF.
The check now reads it back and fails if the clock port's net shows no wire
capacitance, and release 1.0 was measured again with it on its own build and
activity (breakdown-r1). Both bases are given above.

Counts by class
---------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - synthesized logic
     - 78,483
     - 78,062
   * - taps and row end caps
     - 8,889
     - 8,889
   * - hold buffers
     - 7,602
     - 2,641
   * - repair cells
     - 6,991
     - 7,595
   * - clock tree buffers
     - 1,358
     - 1,015
   * - port buffers
     - 169
     - 169
   * - scan latches and reset gates
     - 4
     - 4
   * - all
     - 103,496
     - 98,375

Hold buffers by endpoint fell at every class: scan ``SI`` pins 4,015 to 734,
SRAM data pins 2,616 to 1,346, flop ``D`` pins 808 to 485. By stage: 128 to
123 at placement, 5,469 to 2,016 in the clock tree stage, 1,781 to 436 on
global routes and 224 to 66 in the ECO.

Repair cells did not fall: 6,991 to 7,595. The setup repair that now follows
the hold repair in the clock tree stage rebuilt 1,582 cones of logic
(``remap*``), and setup rebuffering rose from 1,039 to 1,172, while the
placer's kept design repair fell from 4,144 to 4,040. The instance target was
met through the hold buffers and the clock tree. A placement without the
placer's repair buffers (recovery-r1, trial T6) cut placement repair by 1,508
cells but gave more hold buffers and 57 ps of clock skew, and was not kept.

Power by group
--------------

Full-load window (2.54 to 20.36 us) at TT, extracted wires, SRAMs left out,
an estimate:

.. list-table::
   :header-rows: 1

   * - group, mW
     - release 1.0
     - release 1.1
   * - clock tree and gates
     - 10.158
     - 9.144
   * - registers
     - 9.448
     - 9.515
   * - combinational logic
     - 5.830
     - 5.556
   * - hold buffers
     - 0.557
     - 0.218
   * - repair cells
     - 2.222
     - 2.276
   * - leakage
     - 0.292
     - 0.202
   * - total
     - 28.520
     - 26.909

The clock group's largest part within the layout's reach was the tree
buffers' internal power, 3.792 mW in 1.0. The 70 ps slew aim built larger
leaf clusters (1,015 tree buffers against 1,358), and it fell to 2.961 mW;
the switching of the upper tree nets fell from 2.429 to 2.248 mW. The
registers' clock pins (5.616 mW) stay the largest single part.

Macro paths
-----------

Six of the sixteen SRAMs sit at the end of a chain of single buffers and are
clocked one buffer earlier (from -25.0 to +4.1 ps against the registers' mean
at SS, -18.9 to +3.7 ps at FF; the FIFO macro hangs below its gate as
before). Sign-off's slack into and out of the macros, and hold at their
inputs, on the release layout:

.. list-table::
   :header-rows: 1

   * - macros
     - setup into the inputs, SS (ps)
     - setup from the outputs, SS (ps)
     - hold at the inputs, FF (ps)
   * - eight store banks
     - 314.0 to 351.4
     - 306.0 to 428.3
     - 9.6 to 16.9
   * - eight profile banks
     - 252.4 to 295.5
     - 198.2 to 238.7
     - 11.3 to 17.5

These were read with a short script of our own on sign-off's database and
SPEF of run signoff-r5 (worst path of each macro), with the functional
constraints but without sign-off's 5% derates, so they show the room that the
lead spends, not a sign-off figure. Sign-off's own worst hold at FF, +9.6 ps,
covers the macro pins with the derates.

Items of the plan
-----------------

* The testbench lock: copied in (no file changed); ``lock`` passes in both
  runs of the release.
* Breakdown: ``make breakdown`` (run breakdown-r1 for 1.0, part of ``make
  signoff`` since 86fc48a).
* Hold at its causes: scan chains reordered by clock leaf after the tree,
  within release 1.0's stitch rules and with its scan pins; HB4 delay cells
  for hold repair, which routed with no router violation; the SRAM clock lead
  where it costs no slew; the ECO stage's extraction made equal to sign-off's,
  with each margin stating the error it covers (recovery-r1).
* Floorplan by data flow: tried and not kept (floorplan-r1).
* Vt recovery: ``flow/vt_recovery.tcl`` in the ECO stage.
* The surviving mutant ``rtl/prs_fifo.sv:131``: killed by a check bound into
  the FIFO macro's model; the release bars count the design's own bench
  alone, so the release run still lists it.
