Run power-r2: the FIFO macro's clocks
=====================================

Sign-off's IR check of signoff-r3 failed at the FIFO macro
(``u_fifo.u_ram.u_macro``), 3.63% on VDD and 3.04% on VSS. Its ``rclk`` was the
ungated ``core_clk`` and its ``wclk`` the ungated ``fe_clk``, so both clock pins
switched on every edge, and at the workload the macro drew 4.43 mW of Liberty
power before sign-off adds the specification's 1.0 mW for IR.

Fix
---

``u_fifo`` now clocks each port of the macro through a clock gate of its own
(``u_write_gate`` on ``fe_clk``, ``u_read_gate`` on ``core_clk``), enabled by the
port's own write or read enable, with ``scan_en`` as test enable. The read port
keeps its word until the next read, and the output queue takes that word on
the edge after the read, so nothing reads it later. The clock tree stage
places each gate at its macro pin before the tree is built, and the clock
report lists every macro clock pin below a gate with its latency against the
registers' mean. This is an RTL change after freeze; the README's freeze
section lists it.

Figures
-------

Power from a netlist simulation of the workload's windows on placement
parasitics at TT (build ``h_rtl``); the SRAM model is typical only, so these
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - FIFO macro power, transform window (2.54 to 20.36 us)
     - 4.43 mW
     - 0.13 mW
   * - FIFO macro power, ingress window (0.5 to 2.54 us)
     - 4.43 mW
     - 0.93 mW
   * - total power, transform window
     - 60.8 mW
     - 57.2 mW
   * - synthesized cells
     - 79,411
     - 79,959 (with the reset change of run reset-r1)
   * - core_clk skew and mean insertion at SS, clock tree stage
     - 22.2 and 278.1 ps
     - 16.7 and 327.5 ps

The bench passed 15 of 15 runs, mutants 28 of 30 (control 20 of 20, the same
two survivors), and the synthesized netlist is equivalent to the RTL. The
longer tree came with a placement that moved the profile gate by about 55 um,
so it is not put down to the two new gates. The sign-off IR figures of the
whole design are in the closing run's record.
