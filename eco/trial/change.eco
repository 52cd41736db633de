# Gate-level change of the trial, against the base netlist of this release.
# Written by hand from the base's synthesized netlist and rtl.patch beside it;
# the sign-off's equiv check compares the mapped layout with the synthesis of
# the patched RTL, so a wrong line here fails there.
#
# Lines, one statement each, as Tcl lists:
#   gate NAME FUNCTION {PIN REF ...}   a new gate, mapped onto a free spare
#   move INST/PIN REF                  a base pin joins another net
# A REF is pin:INST/PIN (the base net on that pin, read before any change),
# new:NAME (a net of the change), leaf:INSTANCE-REGEXP (the clock net of the
# matching flop nearest the mapped spare) or scan (the flop enters the chain
# hop nearest to it between two flops of its own clock net).
#
# Base cells used (names of the base's final database, after repair):
#   QN of header_errors[i]     complement of the counter's bit i
#   _144643_ AO32              bit 0's next state: the enable (reset, X or Z,
#                              the two terms of header_error) on A2, q0 on
#                              B2, not q0 on A3
#   _104540_ AO33              bit 1's increment, q0 on B2, not q0 on A3
#   _090668_ AND2              q0 & q1, the root of the increment's carry chain
#   _144643_/A1                the complement of the core reset
#   _142201_/C1                not(read select of HEADER_ERRORS), the term of
#                              bit 0 in the read mux
#   _129848_/A1                the head of the report queue is a measurement
#                              (the response's last beat is its third)
#   _104744_/Y                 the formatter's beat count is zero (the header)
#   _145166_/A1                one factor of the complement of read value bit
#                              16 into the report word's bit 16
#
# The counter stops through its increment, never through its enable: with the
# full flag set, q0 is masked at the root of the carry chain and in bit 1's
# increment, and bit 0's increment is q0 instead of not q0, so the increment
# equals the count and the counter holds. The enable and hold terms, with
# 47 ps of setup slack at SS in the base (17 ps above the floor), are only
# tapped, by a NAND2 and an AO22 at the counter's end of the enable net, and
# the flag, a register, reaches the carry chain early. The full flag sets on a
# header error at 0xFFFE, the overflow flag on a header error while full, and
# both clear on reset.
#
# The flags and the gates on the enable and on bit 0 share island i012, the
# nearest to the counter, so that the enable reaches each flop through one or
# two gates and short wires. The core reset is taken once, from its complement
# at the counter, since the reset net itself is a buffer tree whose other loads
# lose slack to a long tap.

# the full and overflow flags
gate full sdfh {D new:eco_full_d CLK {leaf:^u_ingress\.u_parser\.header_errors\\\[} SE scan SI scan QN new:eco_full_qn} island i012
gate overflow sdfh {D new:eco_overflow_d CLK {leaf:^u_ingress\.u_parser\.header_errors\\\[} SE scan SI scan QN new:eco_overflow_qn} island i012
gate reset inv {A pin:_144643_/A1 Y new:eco_reset} island i012
gate top_kept nor2 {A new:eco_top_n B new:eco_reset Y new:eco_top_kept} island i012
gate full_kept nor2 {A new:eco_full_qn B new:eco_reset Y new:eco_full_kept} island i012
gate overflow_kept nor2 {A new:eco_overflow_qn B new:eco_reset Y new:eco_overflow_kept} island i012
gate full_set_n nand2 {A pin:_144643_/A2 B new:eco_top_kept Y new:eco_full_set_n} island i012
gate full_keep_n or2 {A new:eco_full_qn B new:eco_reset Y new:eco_full_keep_n} island i012
gate full_d nand2 {A new:eco_full_set_n B new:eco_full_keep_n Y new:eco_full_d} island i012
gate overflow_d ao22 {A1 pin:_144643_/A2 A2 new:eco_full_kept B1 new:eco_overflow_kept B2 new:eco_overflow_kept Y new:eco_overflow_d} island i012

# the counter holds while full. The masked q0 is a NOR2 of the flop's own
# complement and the full flag, one stage from the flop, so that the root of
# the carry chain does not wait for q0's inverter as well; q0's inverter, an
# INVx1 whose other loads are on bit 0 and the 0xFFFE tree, stays off the chain.
gate carry_q0 nor2 {A {pin:u_ingress.u_parser.header_errors\[0\]$_DFFE_PP_/QN} B new:eco_full Y new:eco_carry_q0} island i012
gate full_true inv {A new:eco_full_qn Y new:eco_full} island i012
gate bit0_next xor2 {A pin:_144643_/B2 B new:eco_full_qn Y new:eco_bit0_next} island i012
gate carry_q0_n inv {A new:eco_carry_q0 Y new:eco_carry_q0_n} island i012
move _090668_/A new:eco_carry_q0
move _104540_/B2 new:eco_carry_q0
move _104540_/A3 new:eco_carry_q0_n
move _144643_/A3 new:eco_bit0_next

# count at 0xFFFE: 8 NOR2, 4 NAND2, 2 NOR2, 1 NAND2 to its complement
gate top_a0 nor2 {A pin:_144643_/B2 B {pin:u_ingress.u_parser.header_errors\[1\]$_DFFE_PP_/QN} Y new:eco_top_a0}
gate top_a1 nor2 {A {pin:u_ingress.u_parser.header_errors\[2\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[3\]$_DFFE_PP_/QN} Y new:eco_top_a1}
gate top_a2 nor2 {A {pin:u_ingress.u_parser.header_errors\[4\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[5\]$_DFFE_PP_/QN} Y new:eco_top_a2}
gate top_a3 nor2 {A {pin:u_ingress.u_parser.header_errors\[6\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[7\]$_DFFE_PP_/QN} Y new:eco_top_a3}
gate top_a4 nor2 {A {pin:u_ingress.u_parser.header_errors\[8\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[9\]$_DFFE_PP_/QN} Y new:eco_top_a4}
gate top_a5 nor2 {A {pin:u_ingress.u_parser.header_errors\[10\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[11\]$_DFFE_PP_/QN} Y new:eco_top_a5}
gate top_a6 nor2 {A {pin:u_ingress.u_parser.header_errors\[12\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[13\]$_DFFE_PP_/QN} Y new:eco_top_a6}
gate top_a7 nor2 {A {pin:u_ingress.u_parser.header_errors\[14\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[15\]$_DFFE_PP_/QN} Y new:eco_top_a7}
gate top_b0 nand2 {A new:eco_top_a0 B new:eco_top_a1 Y new:eco_top_b0}
gate top_b1 nand2 {A new:eco_top_a2 B new:eco_top_a3 Y new:eco_top_b1}
gate top_b2 nand2 {A new:eco_top_a4 B new:eco_top_a5 Y new:eco_top_b2}
gate top_b3 nand2 {A new:eco_top_a6 B new:eco_top_a7 Y new:eco_top_b3}
gate top_c0 nor2 {A new:eco_top_b0 B new:eco_top_b1 Y new:eco_top_c0}
gate top_c1 nor2 {A new:eco_top_b2 B new:eco_top_b3 Y new:eco_top_c1}
gate top_n nand2 {A new:eco_top_c0 B new:eco_top_c1 Y new:eco_top_n}

# read-back: bit 16 of HEADER_ERRORS is the overflow bit, in the response's
# data beat only. A1 of _145166_ is one factor of the product "no source puts
# a one on bit 16 of this beat", and each factor carries its own beat
# qualification, so the new term is cut to the data beat of a register read.
gate read_term or2 {A pin:_142201_/C1 B new:eco_overflow_qn Y new:eco_read_term}
gate read_beat_n or2 {A pin:_129848_/A1 B pin:_104744_/Y Y new:eco_read_beat_n}
gate read_bit16 ao22 {A1 pin:_145166_/A1 A2 new:eco_read_term B1 pin:_145166_/A1 B2 new:eco_read_beat_n Y new:eco_read_bit16}
move _145166_/A1 new:eco_read_bit16
