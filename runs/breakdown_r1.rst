Run breakdown-r1: cells and power by class on release 1.0
==========================================================

Release 1.1 is to recover area and power on the RTL, outline and pins of
release 1.0, and its targets count hold buffers, placed instances and
full-load power. ``make breakdown`` counts these on a routed build, and the
same target is to measure 1.1. We ran it once on the clean-checkout build of
release 1.0's layout: commit 36be2f5, whose layout inputs are those of
cb92886, the build of run signoff-r4. It reads every stage database of the
build, and the full-load and idle activity that ``make check-idle-power`` left
in ``build/checks/idle_power/``. It took one minute on three threads, and
writes ``build/flow/reports/breakdown.txt`` and ``breakdown.json``.

How it counts
-------------

* The layout tool reads the routed database (``7_eco.odb``) at TT, extracts
  the wires as ``scripts/window_power.tcl`` does, and reads each window's
  SAIF. It writes the cells, nets, clock-network cells and per-instance power
  (``report_power -instances``). Each earlier database gives only its
  instance names.
* ``scripts/breakdown.py`` classes the cells by the names that the stage
  summaries use. The script fails if the count differs from the ECO stage
  summary, if a cell or a repair name has no class, if a hold buffer drives
  nothing, if an input is missing, or if the power groups miss the session's
  total or check-idle-power's by more than 0.5%. ``tests/test_breakdown.py``
  shows it failing on ``tests/cases/breakdown_bad``, whose power table counts
  the registers twice.
* A hold buffer is a cell named ``hold*`` (any ``repair_timing`` call) or
  ``eco_hold_*`` (the ECO stage). Its stage is the first database that holds
  it, and its endpoint is the pin where its chain ends. The chain runs on
  through further hold buffers and through any buffer or inverter, because a
  scan path leaves a QN output through an inverter.

Placed instances
----------------

.. list-table::
   :header-rows: 1

   * - class
     - instances
   * - synthesized logic
     - 78,483
   * - taps and row end caps
     - 8,889
   * - hold buffers
     - 7,602
   * - repair cells
     - 6,991
   * - clock tree buffers
     - 1,358
   * - port buffers
     - 169
   * - scan latches and reset gates
     - 4
   * - placed without macros and fill
     - 103,496

SLVT is 14,396 of 94,607 cells, 15.22%. Both figures match the signoff-r4
README.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - endpoint
     - 4_place
     - 5_cts
     - 6_route (global)
     - 7_eco
     - all
   * - scan SI
     - 0
     - 2,797
     - 1,089
     - 129
     - 4,015
   * - SRAM data (``wd_in``, ``wdata_in``)
     - 128
     - 2,149
     - 333
     - 6
     - 2,616
   * - other SRAM pins
     - 0
     - 97
     - 41
     - 1
     - 139
   * - flop D
     - 0
     - 408
     - 312
     - 88
     - 808
   * - output port
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other
     - 0
     - 18
     - 6
     - 0
     - 24
   * - all
     - 128
     - 5,469
     - 1,781
     - 224
     - 7,602

Where a chain ends at pins of more than one class (90 buffers), the buffer is
counted under the first class in the table.

The plan's 7,602 is right, and the stage logs' 5,254 + 1,664 + 224 = 7,142
leaves out 460 buffers. Those figures are the last ``RSZ-0032 Inserted N hold
buffers`` line of each stage, which comes from the ``repair_timing -hold``
call. The router's setup repair also runs hold passes of its own, and each
pass prints an ``RSZ-0032`` line of its own:

* 128 in placement, where ``place.tcl`` calls no hold repair (all on chains
  into SRAM data pins);
* 214 + 1 within setup repair in the clock tree stage;
* 105 + 5 + 5 + 2 within setup repair on global routes.

These passes name their buffers ``hold*`` as well. Counted by first database,
the names agree with the sum of every such line in each stage: 128, 5,469,
1,781 and 224. No ``hold*`` cell of an earlier database is missing from the
routed one, so none was removed or renamed. The script counts by name and
stage, and prints both the logs' last lines and their sums beside the counts.

Repair cells
------------

.. list-table::
   :header-rows: 1

   * - reason
     - 4_place
     - 5_cts
     - 6_route (global)
     - all
   * - design repair within timing-driven global placement
     - 4,144
     - 0
     - 0
     - 4,144
   * - slew, capacitance and fanout (design repair)
     - 40
     - 4
     - 0
     - 44
   * - scan enable tree
     - 432
     - 0
     - 24
     - 456
   * - setup, rebuffering
     - 701
     - 0
     - 338
     - 1,039
   * - setup, cones of logic rebuilt (``remap*``)
     - 325
     - 984
     - 0
     - 1,309
   * - port buffers
     - 168
     - 0
     - 0
     - 168

The scan enable tree (with ``port_scan_en``) and the port buffers are found by
net analysis, as the buffers and inverters fed from ``scan_en`` or from a
port. Design repair names all of its buffers ``load_slew*``. The logs split
its violations into 42 slew, 2 capacitance and no fanout or length
violations over the three stages. Every name in a session comes from one
counter, so the ``rebuffer*`` cells of the placement stage numbered below its
first ``load_slew*`` were made by timing-driven global placement, which keeps
the buffers of its design repair (4.15% more cell area, by the placement
log). The later ones
come from setup repair. We found no long-wire or load-splitting buffers. The
placement log reports 71 buffers added behind tie cells, but no
buffer sits behind a tie cell in the routed netlist, so that row of the
report is 0. The tie nets drive macro pins and logic directly.

Power at full load
------------------

This is the full-load window (2.54 to 20.36 us) at TT, with the wires that
the router extracts from the routed database, without the SRAM macros. It is
an estimate, because the SRAMs have typical-only models.

The first pass of the script showed that the idle-power check had counted no
wire capacitance. After ``extract_parasitics`` the power report sees the
wires only once the extraction is written and read back as SPEF, which
``scripts/window_power.tcl`` did not do, so release 1.0's 23.46 mW held pins
alone. The window's power now reads the SPEF back, and the check fails when
the clock port's net shows no wire capacitance. On release 1.0's layout and
activity the check then gives 28.52 mW at full load and 1.59 mW idle (5.6%).
Release 1.1's power target is therefore taken on this basis, 4% under
28.52 mW, that is at most 27.38 mW. The old figure is kept beside it.

.. list-table::
   :header-rows: 1

   * - group (internal and switching)
     - mW
   * - clock tree buffers and clock gates
     - 10.158
   * - registers
     - 9.448
   * - combinational logic
     - 5.830
   * - hold buffers
     - 0.557
   * - repair cells
     - 2.222
   * - port buffers
     - 0.000
   * - leakage of all cells
     - 0.292
   * - total (check-idle-power: 28.520)
     - 28.508

The port buffers show no power because their ports do not switch in this
window.

.. list-table::
   :header-rows: 1

   * - clock group
     - internal
     - switching
     - leakage
     - total
   * - tree buffers
     - 3.792
     - 4.570
     - 0.005
     - 8.368
   * - clock gates
     - 1.148
     - 0.644
     - 0.018
     - 1.810
   * - other clock cells
     - 0.001
     - 0.002
     - 0.000
     - 0.003
   * - all (report: 10.200)
     - 4.942
     - 5.216
     - 0.023
     - 10.181

The clock group splits further as follows, in mW:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - registers' clock pins (internal, counted in the registers group)
     - 5.596
   * - tree buffers, internal
     - 3.792
   * - upper tree nets, pin switching
     - 2.429
   * - leaf nets, pin switching
     - 1.294
   * - clock gates, internal
     - 1.148
   * - upper tree nets, wire switching
     - 0.809
   * - leaf nets, wire switching
     - 0.684

The registers' clock pins were measured with every other register pin held
still. The upper nets drive 1,004 clock gate inputs, 1,357 buffer inputs and
18 macro clock pins, the leaf nets the registers.

The largest single part is the registers' clock pins, which the layout can
change only through the flops' size and threshold: the 1,754 flops that are
larger than x1 or SLVT take 1.1 mW of it. Within the layout's reach the
larger lever is the tree. Its buffers' internal power (3.8 mW) and the
switching of the nets between them (3.2 mW with their wires) make 7.0 mW.
The tree was built to a 50 ps slew at the registers at SS, well under
sign-off's 60 ps at typical, and 1,016 of its 1,309 core_clk buffers are
leaves with 17 sinks each on average. A looser slew aim gives larger leaf
clusters and fewer, less loaded buffers; that is the lever release 1.1
takes.

Not counted, or in doubt
------------------------

* The SRAM macros are left out of every power figure, as in check-idle-power.
* Design repair's buffers are split into slew, capacitance and fanout only by
  the logs' violation counts, not buffer by buffer.
* Placement buffers are dated by the name counter, and a hold chain is traced
  through any buffer or inverter; both rest on how the router names cells.
* The breakdown's idle figure (1.395 mW) is taken before the wires are read
  back; the check's, with wires, is 1.590 mW.
* Fill is excluded from every count.
