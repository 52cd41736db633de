Run signoff-1500-r2: record run of release 1.4, 1.5 GHz grade (fails)
=====================================================================

``make signoff GRADE=1500 RECORD=1 THREADS=8 SIGNOFF_JOBS=12
RUN=signoff-1500-r2`` in the clone of run signoff-r8, pulled to commit
``ea2b9e2``, with the lock beside it. The grade's flow ran again from
placement on the new commit, and the 1.35 GHz grade's layout stood byte for
byte. An earlier build of this grade at ``6614157`` was stopped during its
sign-off, which had failed ``electrical`` on ``core_rst_n`` (the repairs had
taken out two port buffers, now put back by ``flow/port_buffers.tcl``) while
``make checks`` failed the starting utilization (now waived up to 59.1%).

Verdict, from ``build/signoff_full_1500.log``::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 60.993 ps (at most 60), u_config.u_registers.trp_cfg[889]$_DFFE_PP_/CLK; 11 of 17516 pins over
        fail slew/shift/TT: 60.993 ps (at most 60), u_config.u_registers.trp_cfg[889]$_DFFE_PP_/CLK; 11 of 17516 pins over
  SIGNOFF FAIL prs_engine_1500 (not signed off): 27 passed; failed: clocks;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed, ``electrical`` included. The project's steps passed
8 of 8, with ``check-cells`` reporting the starting utilization as waived.

Cause
-----

The 11 pins hang on one leaf of the half-rate tree of the configuration
registers, ``clknet_leaf_23__019119_``: a BUFx8 driving 56 sinks, fed by a
BUFx16f. The START registers added 192 flops to that tree, and at TT its
slew reads 0.99 ps over the 60 ps limit. The 1.35 GHz grade's tree passes.
The fix is the clock tree's, a smaller leaf fanout or slew target for the
grade, and it needs the grade's flow from the clock tree and a new sign-off,
which did not fit this session.

Figures
-------

The run's figures stand for a layout that is not signed off. They are not
taken as the grade's record: ``runs/signoff.csv`` keeps release 1.3's rows for
``prs_engine_1500``.

=========================================  ====================
figure                                     this run
=========================================  ====================
setup, functional, SS / TT / FF            +36.9 / +121.9 /
                                           +162.3 ps
hold, functional, SS / TT / FF             +26.0 / +15.0 / +9.9 ps
hold, shift, SS / TT / FF                  +21.4 / +13.8 / +9.9 ps
placed instances (no macros, no spares)    104,223, of which 4,212
                                           hold buffers
SLVT share                                 15.96%
full-load cell power, TT (estimate)        29.37 mW
idle power over full load (estimate)       5.51% (1.618 mW)
IR drop, VDD / VSS (estimate)              2.759% / 2.118%
flops behind clock gates                   98.09%
scan shift, routed equivalence             pass, EQUIVALENT
hand-off model comparison                  every judged group passes
=========================================  ====================
