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
# Base pins used (names of the base's final database, after repair):
#   QN of header_errors[i]           complement of the counter's bit i
#   _144634_/B and remap11352/B       X, one term of header_error, into the
#                                     counter's increment and hold (two OR2,
#                                     the second where repair remapped a NOR2)
#   _144633_/A                        Z, the other term, into the OR2 with reset
#   _144633_/B                        the core reset, active high
#   _142201_/C1                       not(read select of HEADER_ERRORS), the
#                                     term of bit 0 in the read mux
#   _145166_/A1                       one factor of the complement of read
#                                     value bit 16 into the report word's bit 16
#
# The counter stops when all 16 bits are one: X and Z are each gated with
# not(all ones), so the counter holds instead of wrapping. The overflow flop
# sets on a header error at all ones and clears on reset. Bit 16 of the
# HEADER_ERRORS read value is the overflow bit.

# all ones of header_errors, from the complements: 8 NOR2, 4 NAND2, 2 NOR2, 1 NAND2
gate all_a0 nor2 {A {pin:u_ingress.u_parser.header_errors\[0\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[1\]$_DFFE_PP_/QN} Y new:eco_all_a0}
gate all_a1 nor2 {A {pin:u_ingress.u_parser.header_errors\[2\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[3\]$_DFFE_PP_/QN} Y new:eco_all_a1}
gate all_a2 nor2 {A {pin:u_ingress.u_parser.header_errors\[4\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[5\]$_DFFE_PP_/QN} Y new:eco_all_a2}
gate all_a3 nor2 {A {pin:u_ingress.u_parser.header_errors\[6\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[7\]$_DFFE_PP_/QN} Y new:eco_all_a3}
gate all_a4 nor2 {A {pin:u_ingress.u_parser.header_errors\[8\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[9\]$_DFFE_PP_/QN} Y new:eco_all_a4}
gate all_a5 nor2 {A {pin:u_ingress.u_parser.header_errors\[10\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[11\]$_DFFE_PP_/QN} Y new:eco_all_a5}
gate all_a6 nor2 {A {pin:u_ingress.u_parser.header_errors\[12\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[13\]$_DFFE_PP_/QN} Y new:eco_all_a6}
gate all_a7 nor2 {A {pin:u_ingress.u_parser.header_errors\[14\]$_DFFE_PP_/QN} B {pin:u_ingress.u_parser.header_errors\[15\]$_DFFE_PP_/QN} Y new:eco_all_a7}
gate all_b0 nand2 {A new:eco_all_a0 B new:eco_all_a1 Y new:eco_all_b0}
gate all_b1 nand2 {A new:eco_all_a2 B new:eco_all_a3 Y new:eco_all_b1}
gate all_b2 nand2 {A new:eco_all_a4 B new:eco_all_a5 Y new:eco_all_b2}
gate all_b3 nand2 {A new:eco_all_a6 B new:eco_all_a7 Y new:eco_all_b3}
gate all_c0 nor2 {A new:eco_all_b0 B new:eco_all_b1 Y new:eco_all_c0}
gate all_c1 nor2 {A new:eco_all_b2 B new:eco_all_b3 Y new:eco_all_c1}
gate all_n nand2 {A new:eco_all_c0 B new:eco_all_c1 Y new:eco_all_n}
gate all inv {A new:eco_all_n Y new:eco_all}

# the counter holds at all ones
gate count_x and2 {A pin:_144634_/B B new:eco_all_n Y new:eco_count_x}
gate count_z and2 {A pin:_144633_/A B new:eco_all_n Y new:eco_count_z}
move _144634_/B new:eco_count_x
move remap11352/B new:eco_count_x
move _144633_/A new:eco_count_z

# the sticky overflow bit: D = not reset and (overflow or header error at all ones)
gate overflow_set_n oai21 {A1 pin:_144634_/B A2 pin:_144633_/A B new:eco_all Y new:eco_overflow_set_n}
gate overflow_d aoi21 {A1 new:eco_overflow_qn A2 new:eco_overflow_set_n B pin:_144633_/B Y new:eco_overflow_d}
gate overflow sdfh {D new:eco_overflow_d CLK {leaf:^u_ingress\.u_parser\.header_errors\\\[} SE scan SI scan QN new:eco_overflow_qn}

# read-back: bit 16 of HEADER_ERRORS is the overflow bit
gate read_term or2 {A pin:_142201_/C1 B new:eco_overflow_qn Y new:eco_read_term}
gate read_bit16 and2 {A pin:_145166_/A1 B new:eco_read_term Y new:eco_read_bit16}
move _145166_/A1 new:eco_read_bit16
