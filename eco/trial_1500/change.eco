# Gate-level change of the trial, against the base netlist of the 1.5 GHz
# grade. Written by hand from that base's routed database and the common
# rtl.patch; the sign-off's equiv check compares the mapped layout with the
# synthesis of the patched RTL, so a wrong line here fails there.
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
#   _145707_ AO22              bit 0's next state: the hold term on A1, q0 on
#                              A2, the enable (reset, X or Z, the two terms of
#                              header_error) on B1, bit 0's increment on B2
#   _104650_ AND2              bit 0's increment, not q0 on A, the complement
#                              of the core reset on B
#   _104601_ AO33              bit 1's increment, q0 on B2, not q0 on A3
#   _104602_ AO21              q0 & q1 | q2 into bit 2, q0 on A1
#   _104603_ AND3              q0 & q1 & q2 into bit 3 and up, q0 on C; with
#                              _104602_ the root of the carry chain
#   rebuffer4854/A             the complement of the core reset, on a branch
#                              of the reset tree beside island i019
#   _132106_/B2                not(read select of HEADER_ERRORS), the term of
#                              bit 0 in the read mux
#   _113453_/Y                 the head of the report queue is a measurement
#                              (the response's last beat is its third)
#   QN of u_config.u_formatter.beat[0] and beat[1]
#                              both high in the header beat
#   _143504_/B                 one factor of the complement of read value bit
#                              16 into the report word's bit 16
#
# The counter stops through its increment, never through its enable: with the
# full flag set, q0 is masked at both roots of the carry chain and in bit 1's
# increment, and bit 0's increment is q0 instead of not q0, so the increment
# equals the count and the counter holds. The enable and hold terms, with
# about 50 ps of setup slack at SS in the base, are only tapped, by a NAND2
# and an AO22 at the counter's end of the enable net, and the flag, a
# register, reaches the carry chain early. The full flag sets on a header
# error at 0xFFFE, the overflow flag on a header error while full, and both
# clear on reset.
#
# The flags and the gates on the enable and on bit 0 share island i019, the
# nearest to the counter (about 13 um west of bit 0's gates), so that the
# enable reaches each flop through one or two gates and short wires. Every
# base net that the change touches is routed again in full, so the taps are
# taken from short nets where one serves: the core reset from a five-pin
# branch of its tree at i019 rather than the counter's branch of 57 pins, and
# the beat from the formatter's beat flops rather than the decoded beat count,
# which runs across the block.

# the full and overflow flags. full_d is an OAI21 of the flag's complement,
# the reset and full_set_n, which leaves a NAND2 of the island to the last
# stage of the 0xFFFE tree.
gate full sdfh {D new:eco_full_d CLK {leaf:^u_ingress\.u_parser\.header_errors\\\[} SE scan SI scan QN new:eco_full_qn} island i019
gate overflow sdfh {D new:eco_overflow_d CLK {leaf:^u_ingress\.u_parser\.header_errors\\\[} SE scan SI scan QN new:eco_overflow_qn} island i019
gate reset inv {A pin:rebuffer4854/A Y new:eco_reset} island i019
gate full_d oai21 {A1 new:eco_full_qn A2 new:eco_reset B new:eco_full_set_n Y new:eco_full_d} island i019

# the counter holds while full. The masked q0 is a NOR2 of the flop's own
# complement and the full flag, one stage from the flop, so that the roots of
# the carry chain do not wait for q0's inverter as well; q0's inverter, an
# INVx1 whose other loads are on bit 0 and the 0xFFFE tree, stays off the chain.
# Its complement for bit 1 is an OR2 of the same two, also one stage from the
# flop.
gate carry_q0 nor2 {A {pin:u_ingress.u_parser.header_errors\[0\]$_DFFE_PP_/QN} B new:eco_full Y new:eco_carry_q0} island i019
gate carry_q0_n or2 {A {pin:u_ingress.u_parser.header_errors\[0\]$_DFFE_PP_/QN} B new:eco_full Y new:eco_carry_q0_n} island i019
gate full_true inv {A new:eco_full_qn Y new:eco_full} island i019
gate bit0_next xor2 {A pin:_145707_/A2 B new:eco_full_qn Y new:eco_bit0_next} island i019
move _104602_/A1 new:eco_carry_q0
move _104603_/C new:eco_carry_q0
move _104601_/B2 new:eco_carry_q0
move _104601_/A3 new:eco_carry_q0_n
move _104650_/A new:eco_bit0_next

gate top_n nand2 {A new:eco_top_c0 B new:eco_top_c1 Y new:eco_top_n} island i019
gate top_kept nor2 {A new:eco_top_n B new:eco_reset Y new:eco_top_kept} island i019
gate full_kept nor2 {A new:eco_full_qn B new:eco_reset Y new:eco_full_kept} island i019
gate overflow_kept nor2 {A new:eco_overflow_qn B new:eco_reset Y new:eco_overflow_kept} island i019
gate full_set_n nand2 {A pin:_145707_/B1 B new:eco_top_kept Y new:eco_full_set_n} island i019
gate overflow_d ao22 {A1 pin:_145707_/B1 A2 new:eco_full_kept B1 new:eco_overflow_kept B2 new:eco_overflow_kept Y new:eco_overflow_d} island i019

# read-back: bit 16 of HEADER_ERRORS is the overflow bit, in the response's
# data beat only. B of _143504_ is one factor of the product "no source puts
# a one on bit 16 of this beat", and each factor carries its own beat
# qualification, so the new term is cut to the data beat of a register read.
gate read_term or2 {A pin:_132106_/B2 B new:eco_overflow_qn Y new:eco_read_term} island i012
gate read_beat_n ao22 {A1 pin:_113453_/Y A2 pin:_113453_/Y B1 {pin:u_config.u_formatter.beat\[0\]$_DFFE_PP_/QN} B2 {pin:u_config.u_formatter.beat\[1\]$_DFFE_PP_/QN} Y new:eco_read_beat_n} island i012
gate read_bit16 ao22 {A1 pin:_143504_/B A2 new:eco_read_term B1 pin:_143504_/B B2 new:eco_read_beat_n Y new:eco_read_bit16} island i011
move _143504_/B new:eco_read_bit16

# count at 0xFFFE: 8 NOR2, 4 NAND2, 2 NOR2 and the NAND2 top_n. Each half of
# the counter has an island of its own, bits 8 to 15 in i012 and bits 0 to 7
# in i020, so that no first stage sits across the counter from its flops.
gate top_a4 nor2 {A {pin:u_ingress.u_parser.header_errors\[8\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[9\]$_DFFE_PP_/QN} Y new:eco_top_a4} island i012
gate top_a5 nor2 {A {pin:u_ingress.u_parser.header_errors\[10\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[11\]$_DFFE_PP_/QN} Y new:eco_top_a5} island i012
gate top_a6 nor2 {A {pin:u_ingress.u_parser.header_errors\[12\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[13\]$_DFFE_PP_/QN} Y new:eco_top_a6} island i012
gate top_a7 nor2 {A {pin:u_ingress.u_parser.header_errors\[14\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[15\]$_DFFE_PP_/QN} Y new:eco_top_a7} island i012
gate top_b2 nand2 {A new:eco_top_a4 B new:eco_top_a5 Y new:eco_top_b2} island i012
gate top_b3 nand2 {A new:eco_top_a6 B new:eco_top_a7 Y new:eco_top_b3} island i012
gate top_c1 nor2 {A new:eco_top_b2 B new:eco_top_b3 Y new:eco_top_c1} island i012
gate top_a0 nor2 {A pin:_145707_/A2 B {pin:u_ingress.u_parser.header_errors\[1\]$_DFFE_PP_/QN} Y new:eco_top_a0} island i020
gate top_a1 nor2 {A {pin:u_ingress.u_parser.header_errors\[2\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[3\]$_DFFE_PP_/QN} Y new:eco_top_a1} island i020
gate top_a2 nor2 {A {pin:u_ingress.u_parser.header_errors\[4\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[5\]$_DFFE_PP_/QN} Y new:eco_top_a2} island i020
gate top_a3 nor2 {A {pin:u_ingress.u_parser.header_errors\[6\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[7\]$_DFFE_PP_/QN} Y new:eco_top_a3} island i020
gate top_b0 nand2 {A new:eco_top_a0 B new:eco_top_a1 Y new:eco_top_b0} island i020
gate top_b1 nand2 {A new:eco_top_a2 B new:eco_top_a3 Y new:eco_top_b1} island i020
gate top_c0 nor2 {A new:eco_top_b0 B new:eco_top_b1 Y new:eco_top_c0} island i020
