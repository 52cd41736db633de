CI checks on bad input
======================

Each check that CI adds was run once on an input made to fail it.

Flow gate
---------

``flow/checks.tcl`` and ``scripts/check_flow.py`` were run on the placed
database of place-r3 after four faults had been put in by hand: the SDC lost
the output delays of the report link and gained a false path from a pin that
does not exist, store bank 3 was turned to R90 and left unfixed, and one
cell's VDD pin was disconnected. The gate failed on all four::

    FAIL  unconstrained endpoints: 66 endpoints, such as rpt_data[0]
    FAIL  constraints match: 2 warnings, such as [WARNING STA-0363] pin 'u_nothing/QN' not found.
    FAIL  macro u_store.bank\[3\].u_sram.u_macro: status PLACED, orientation R90, overlaps 2 macros
    FAIL  supply pins: 1 open, such as _101744_/VDD
    20 passed, 6 failed

``tests/test_check_flow.py`` keeps the same faults, and unlisted negative
slack, as cases in ``tests/cases/flow_gate``.

Equivalence
-----------

The synthesized netlist of place-r4 was copied with the inverter that drives
``rpt_valid`` replaced by a buffer. The equivalence job found the difference
at the output ``rpt_valid`` and exited with 1 after 6 minutes 48 seconds (the
tool's lines are in the log excerpts of the tools notes).

The same job on the unchanged netlist passed in 1 minute 23 seconds. A first
mutant, an AND2 turned into an OR2 deep inside the netlist, was stopped after
ten minutes without an answer, so the job's time limit (30 minutes) matters.
