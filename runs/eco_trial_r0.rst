Run eco-trial-r0: spare-cell base sign-off and the first metal-only trial
========================================================================

What was run, on this machine, at commit ``265ea4e`` plus the mapping stage
committed with this record (eight threads for the layout, ``-j 8`` for the
sign-off):

* ``make gds THREADS=8`` from a clean build folder: the base with spare cells.
* ``make signoff-run SIGNOFF_JOBS=8`` on that base (lock beside the checkout,
  no ``--record``, no ``--release``).
* ``make checks check-chains`` and ``python3 -m pytest tests/`` (106 passed).
* ``make eco-trial THREADS=6`` with ``eco/trial/change.eco``.

Not run: the trial's sign-off (``signoff/eco_trial.toml``), the behaviour run
on the trial's routed netlist, the breakdown, the idle-power run's power
figures for 1.2 against 1.1, the record and release runs.

Base with spare cells (sign-off run)
------------------------------------

``SIGNOFF PASS prs_engine: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``; lock 3 of 3, record 22 of 22 (compared with the
1.1 record, not written). Figures from ``report.json`` of that run:

=========================  ==========  ==========  ==========
figure                     SS          TT          FF
=========================  ==========  ==========  ==========
setup, functional          +40.1 ps    +147.7 ps   +188.7 ps
hold, functional           +25.5 ps    +14.6 ps    +9.2 ps
hold, shift                +10.4 ps    +9.8 ps     +9.2 ps
=========================  ==========  ==========  ==========

IR drop 2.62%. Power figures of sign-off rest on the SRAMs' typical-only
models and are estimates. The flow's report of the same layout: 98,260
placed instances without macros and spares, 1,944 spares in 100 islands
(273.6 um2), SLVT 7.02%. ``make checks``: 9 of 9 passed; ``check-chains``:
13 of 13 passed (16 chains of 1,072).

Trial change, first mapping (eco-trial)
---------------------------------------

Mapping: 22 gates and one flop onto spares of 8 islands (nor2 8, oai21 3 as
NOR2, nand2 5, and2 3, inv 1, aoi21 1, or2 1, sdfh 1), 4 base pins moved,
57 nets changed, farthest point 37.1 um (reach 40 um). The new flop joined
the clock leaf of ``header_errors[5]`` and the chain hop between
``cmd[65]`` and ``cmd_toggle``, both on that leaf (that chain now has 1,073
flops). Routing: 57 nets rerouted, 0 router violations, 0 antenna
violations, 93,113 held nets byte for byte as in the base, global route 2 s,
detailed route 11 s.

Timing (the stage's own extraction, each mode and corner in a session of
its own): every hold floor met (functional FF +9.8 ps, shift FF +9.3 ps),
but functional setup at SS is **-20.4 ps**, floor +30 ps: a miss. The worst
endpoints are the counter's ``D`` pins (``header_errors[4]`` -20.4 ps,
``[15]`` -20.1 ps), through the five-level all-ones tree of weak spare
gates and its wires into the counter's increment and hold terms. The trial
as mapped is therefore not fit for sign-off; the next mapping has to take
the all-ones term from the counter's own carry logic, or a shallower tree,
before the trial's sign-off can run.
