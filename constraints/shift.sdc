# Times in ps and capacitances in fF, the units of the kit's Liberty.

# SCAN CLOCK
# The tester drives one clock into both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk fe_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# REPORT CLOCK
# The test enable holds the report gate open, so rpt_clk is scan_clk forwarded
# through its output port.
create_generated_clock -name rpt_clk -source [get_ports core_clk] -divide_by 1 [get_ports rpt_clk]
set_clock_uncertainty -setup 300 [get_clocks rpt_clk]
set_clock_uncertainty -hold 8 [get_clocks rpt_clk]

# MODE
# Shift holds the scan enable high, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

# RESETS
# Both resets are asserted asynchronously at the port and released through two-stage
# synchronizers, so they get a setup bound and no hold check. The tester holds both
# ports high while the chains shift. Every asynchronous set and clear is also held
# off by scan_en, since the report link's clear comes from a synchronizer that is on a
# chain, so none of them needs a constraint here.
set reset_ports [get_ports {core_rst_n fe_rst_n}]
set_input_delay 0 -clock scan_clk $reset_ports
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# TESTER PORTS
# Every other data port, the scan chains' own among them, is held to the tester's
# budget against the mean arrival of scan_clk.
source /opt/signoff/sdc.tcl
set tester_inputs [get_ports {scan_in[*] ing_valid ing_last ing_data[*] rpt_ready}]
set tester_outputs [get_ports {scan_out[*] ing_ready rpt_valid rpt_last rpt_data[*]}]
set tester_edge [at_mean_arrival scan_clk]
set_input_delay {*}$tester_edge -max 3000 $tester_inputs
set_input_delay {*}$tester_edge -min 0 $tester_inputs
set_output_delay {*}$tester_edge -max 3000 $tester_outputs
set_output_delay {*}$tester_edge -min 0 $tester_outputs
