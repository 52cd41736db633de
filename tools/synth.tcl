source $::env(FLOW_DIR)/settings.tcl

set top $::env(TOP)
set result_dir $::env(RESULT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Macros come last, since the first library sets the time unit. The layout
# keeps DFFASRHQNx1 out of its repairs, but synthesis maps the few registers
# with an asynchronous clear to it, the kit's only such flop.
set synthesis_dont_use [lsearch -all -inline -not -exact $synthesis_dont_use DFFASRHQNx1_*]
read_liberty -dont_use $synthesis_dont_use {*}[corner_libraries SS]
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# SOURCES
set include_options {}
foreach folder $::env(RTL_INCLUDES) {
    lappend include_options -include $folder
}
# The top's LANES parameter sizes the IFFT; make passes it for every run.
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$include_options {*}$::env(RTL_FILES)

# RULES
# Registers keep their names and polarity, so that the sign-off RTL check and the
# equivalence check can pair them, and the scan swap keeps polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low
set_clock_gating -cells $clock_gate_cell

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $result_dir/stages
report_results > $result_dir/synth_results.txt
report_cell_usage > $result_dir/synth_cells.txt
write_netlist $result_dir/$top.v
