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

IR estimate of the routed layout
--------------------------------

``make ir-estimate`` on the ECO stage of the RTL at 3277db4 with its place
and route settings gave VDD 2.45% and VSS 2.12% and passed. A copy of the
script with 60 mW of cell power in place of 24.4 mW stopped with::

    Error: ir_estimate.tcl, 33 IR drop over the limit of 3.0%: VDD 4.19%, VSS 3.66%

Routed nets
-----------

The flow gate's routed stage reads a ``routed_nets`` count and one
``unrouted_net`` line for each signal net without a wire. The bad case in
``tests/cases/flow_gate/bad_route`` lists one and fails with
``FAIL  routed nets: 1 of 1201 signal nets without a wire``; the ECO stage of
the same build gave 0 of 97,296.
