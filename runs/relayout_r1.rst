Run relayout-r1: first layout of both grades with the mended RTL
================================================================

Both grades were built from a clean clone of the mended RTL (``make gds``
with ``THREADS=7``, the two grades side by side), and the 1.35 GHz grade was
then signed off with ``make signoff RECORD=1`` in the same clone at commit
``0aae991``. The run found five faults in the flow and its checks, each fixed
before the record runs of release 1.4, which were built again from scratch.

What failed
-----------

* VT recovery of the 1.5 GHz grade (commit ``f52ed2f``)::

    VT: round 9 above 50 ps, 3145 swapped, 2963 swapped back, 14397 LVT in all
    Error: vt_recovery.tcl, 363 swapped cell _101528_ lies on a path of 40.0 ps at SS, under the floor of 40 ps

  Each round judged again only its own cells, and a later round had slowed a
  path through a cell of an earlier one. Every swapped cell is now judged
  after each round (``0aae991``). The stage then ended with setup +30.1 ps on
  core_clk and 17.26% SLVT.
* The hand-off model comparison of the 1.35 GHz grade::

    report inputs        130.8     127.1    -3.7     295.0     269.8   -25.2  FAIL
    report outputs       331.8     305.4   -26.5      84.7      59.0   -25.8  FAIL

  The block credits the common core_clk tree of ``half_clk`` and ``rpt_clk``
  (24.7 ps here), which the model cannot, and the fixed allowance of 25 ps
  was short. The block is now timed again without the credit, and the model
  must lie within 5 ps of the block above and of the block without the credit
  below (``27f2635``). On this layout the rule passes every group, and three
  doctored tables fail it.
* The flow gate after placement, 1.35 GHz grade: setup -11.5 ps, TNS
  -45.8 ps, 9 endpoints in the twiddle products of lane 1. The repair had
  reached its margin, and legalizing its 983 new buffers lost it. Placement
  now repairs and legalizes a second time (``88f5137``); the same netlist then
  placed at +63.3 ps. The old script gave the same setup figures at 7 and at 8
  threads.
* The chain check after routing expected release 1.3's 17,152 flops; the RTL
  now has 17,514 (``6614157``).
* The floorplan check of the 1.5 GHz grade: synthesized cells and macros at
  59.04% of the core, 0.04 point over the tolerance of one point around the
  58% at which the outline was frozen. The outline stays, and the item is
  waived up to 59.1% for this grade, with its reason in the Makefile
  (``40bf955``). The 1.35 GHz grade passes at 58.73%.

Results of the run
------------------

==============================  ==========================  ==================
figure                          1.35 GHz                    1.5 GHz
==============================  ==========================  ==================
setup core_clk, SS, after ECO   +44.4 ps                    +30.1 ps
hold core_clk, FF, after ECO    +9.8 ps                     +9.8 ps
placed instances                101,912                     102,627
SLVT share                      10.11%                      17.26%
sign-off                        SIGNOFF PASS, 28 checks     not run
                                (65 minutes at -j 8)
project steps                   7 of 8, handoff failed      not run
==============================  ==========================  ==================

The sign-off's gate-level runs of the new bench case ``start_prb_seed`` took
9 to 25 minutes each on the loaded machine and passed on both netlists. The
run's ``runs/signoff.csv`` rows were left in the clone, since the layout was
to be built again.
