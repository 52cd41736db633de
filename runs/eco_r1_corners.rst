Runs eco-r1 and eco-r2: hold repair at every sign-off corner
============================================================

In signoff-r3 shift-mode hold at ``u_fifo.u_rd_gray_sync.stage1_q[6]`` was met
by only 0.1 ps at TT. The ECO stage judged only the slow and fast corners, and
after each buffer on global-route estimates, so TT was never looked at and
the last buffers were judged on wires that were not there yet.

eco-r1
------

The stage now works in rounds. Each round inserts delay buffers at the
endpoint pins that miss the margin, legalizes, routes the touched nets again,
extracts, and then judges each mode and corner (SS, TT and FF) in a session
of its own, reading only that corner, so that a generated clock's latency
cannot mix corners. A buffer that would take the endpoint's functional setup
or max-delay slack at SS to zero is taken out again. On the layout of final-1
(build ``h_eco``, guard off for comparison) one round put 39 buffers at 29
endpoints in 190 s:

.. list-table::
   :header-rows: 1

   * - worst slack
     - before
     - after, stage
     - after, sign-off
   * - shift hold SS
     - -34.0
     - +22.2
     - +17.3
   * - shift hold TT
     - -22.0
     - +14.0
     - +10.3
   * - shift hold FF
     - -12.9
     - +10.0
     - +7.5
   * - functional hold FF
     - +8.6
     - +10.0
     - +8.7

The read-pointer synchronizer read +20.8, +13.3 and +10.4 ps at SS, TT and FF
in sign-off. With the guard on, the stage stopped at the two scan inputs of
run scan-r2, where hold and functional setup could not both be met; the new
stitching removed them. The stage reads hold 2.5 to 5 ps higher than
sign-off, because its extraction gives nets a median capacitance 1.24 times
that of sign-off's SPEF from the same rules file.

eco-r2
------

The first integrated layout (build ``int1``) stopped the stage with 344 misses
at 156 endpoints, above the limit of 100, nearly all under the margin at FF
(156 in shift mode, 139 in functional mode) and none below zero at SS or TT.
Functional hold was not repaired at all, and sign-off had shown a functional
miss of -0.24 ps at a store bank's address pin. The stage now repairs both
modes, judges against its own margin of 11 ps (the 5 ps that sign-off must see
plus the widest gap above, with 1 ps to spare), allows 250 endpoints and six
rounds. On the same routed database (build ``h_eco2``) it converged in four
rounds and 389 s, with 174 buffers at 165 endpoints, no router violation,
and worst hold of 18.5, 12.7 and 11.0 ps at SS, TT and FF in shift mode and
18.5, 15.4 and 11.0 ps in functional mode; functional setup at SS stayed at
+18.0 ps. The last rounds each mended one or two SRAM address pins, whose
nets the profile banks share, so the round limit was raised from four to six.
