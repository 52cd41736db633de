# Times in ps and capacitances in fF, the units of the kit's Liberty.

# SPEED GRADE
# GRADE comes from make or from the sign-off mode's variables, and the 1.35 GHz
# grade is the default. Every time below that follows the core clock is
# computed from the grade's period.
source constraints/grades.tcl
set grade 1350
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
set core_period [dict get $core_periods $grade]
set half_period [expr {2 * $core_period}]

# Setup uncertainty is 3% of the period, rounded up to 0.01 ps so that it never
# falls under the exact figure.
proc setup_uncertainty {period} {
    return [expr {ceil($period * 3.0 - 1e-6) / 100.0}]
}

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# HALF-RATE CLOCK
# The divider gate passes every second high phase of core_clk, so half_clk rises on
# the first and fifth edges of core_clk and falls on the second. Edges count from 1
# with the rising ones odd, as in "SDC, chapter 6: generated clocks".
create_generated_clock -name half_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clocks.u_half_gate.u_icg/GCLK]
set_clock_uncertainty -setup [setup_uncertainty $half_period] [get_clocks half_clk]
set_clock_uncertainty -hold 8 [get_clocks half_clk]

# REPORT CLOCK
# rpt_clk leaves the block from its own gate, enabled with the divider's enable, and
# is forwarded with the report data, so it is a generated clock on the output port.
# The gate divides, so the clock takes -edges rather than -combinational, as in
# "Generated clocks: create_generated_clock for divided and multiplied clocks".
create_generated_clock -name rpt_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_ports rpt_clk]
set_clock_uncertainty -setup [setup_uncertainty $half_period] [get_clocks rpt_clk]
set_clock_uncertainty -hold 8 [get_clocks rpt_clk]

# FRONT-END CLOCK
create_clock -name fe_clk -period 4069 [get_ports fe_clk]
set_clock_uncertainty -setup 122.1 [get_clocks fe_clk]
set_clock_uncertainty -hold 8 [get_clocks fe_clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# FRONT-END CROSSINGS
# fe_clk is asynchronous to core_clk. Data crosses through the FIFO macro, and only Gray
# pointers and reset copies cross between registers, each into a two-stage synchronizer.
# A setup bound of one core period keeps the Gray bits within one count of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# RESETS
# Both resets are asserted asynchronously at the port and released through two-stage
# synchronizers in their own domains, so they get a setup bound and no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fe_clk [get_ports fe_rst_n]
set reset_ports [get_ports {core_rst_n fe_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# INGRESS INTERFACE
source /opt/signoff/sdc.tcl
set ingress_inputs [get_ports {ing_valid ing_last ing_data[*]}]
set ingress_outputs [get_ports ing_ready]
set fe_edge [at_mean_arrival fe_clk]
set_input_delay {*}$fe_edge -max 1830 $ingress_inputs
set_input_delay {*}$fe_edge -min 0 $ingress_inputs
set_output_delay {*}$fe_edge -max 1830 $ingress_outputs
set_output_delay {*}$fe_edge -min 0 $ingress_outputs

# REPORT INTERFACE
# The DSP subsystem lies across the modem, so the 740 ps outside the block are
# mostly wire and stay the same in every grade.
set report_inputs [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_last rpt_data[*]}]
set_input_delay -clock rpt_clk -max 740 $report_inputs
set_input_delay -clock rpt_clk -min 0 $report_inputs
set_output_delay -clock rpt_clk -max 740 $report_outputs
set_output_delay -clock rpt_clk -min 0 $report_outputs

# SCAN PORTS
# The chains only shift in shift mode, and in functional mode the scan ports are
# static. They keep half the core period outside, so that every path through
# them stays timed against a real budget. Every chain begins and ends on a
# core_clk flop, and the fe_clk flops lie inside one chain between lockup
# latches, so no path through a scan port crosses into fe_clk.
set scan_edge [at_mean_arrival core_clk]
set scan_budget [expr {$core_period / 2.0}]
set_input_delay {*}$scan_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]
