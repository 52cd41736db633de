set previous 5_cts
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/extract.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set stage_start [clock seconds]

# The router accepts an overflow of the reduced capacity where real tracks are
# left, and lists every overflowing gcell edge in its congestion report, which
# it writes only when there is one. Any entry stops the run.
proc stop_on_overflow {report} {
    if {![file exists $report]} {
        return
    }
    set channel [open $report]
    set edges [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$edges > 0} {
        error "global route overflows on $edges gcell edges, listed in $report"
    }
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set congestion_report $report_dir/6_global_route_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations $global_route_iterations -verbose -congestion_report_file $congestion_report
stop_on_overflow $congestion_report

# REPAIR ON GLOBAL ROUTES
# Global routes lengthen the hold paths that the clock tree stage padded on
# placement estimates, so both checks are repaired again. The cells that
# repair moves are placed and their nets routed again.
estimate_parasitics -global_routing
report_stage 6_global_route_unrepaired
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin
set_dont_use $hold_blocked
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_blocked
set_dont_use $dont_use
repair_timing -setup -setup_margin $route_setup_margin

# A delay cell at an SRAM address pin breaks its capacitance limit, so design
# repair runs again on what hold repair added.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports scan_en]
set congestion_report $report_dir/6_global_route_repair_congestion.rpt
file delete $congestion_report
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
stop_on_overflow $congestion_report
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_global_route
report_runtime 6_global_route $stage_start
write_db $result_dir/6_global_route.odb
set global_route_end [clock seconds]

# DETAILED ROUTE
set detailed_start $global_route_end
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $detailed_route_iterations -output_drc $report_dir/6_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set detailed_end [clock seconds]
puts "router_violations $violations"

# FILL
# Every gap left in the rows is filled, or the n-well of a row breaks between
# taps. The fillers carry nothing but the M1 rails, so the routes stand.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $result_dir/6_route.odb
write_def $result_dir/6_route.def

# SLACK ON EXTRACTED WIRES
extract_wires $result_dir/6_route.def $result_dir/6_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $result_dir/6_route.spef
}
report_stage 6_route
report_clocks 6_route

# The stage summary gives setup at SS and hold at FF. Routed slack is also
# kept for the other corner of each check.
set channel [open $report_dir/6_route_summary.txt a]
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [slack_summary $name fast max] worst total count
    puts $channel [format "setup %s fast %.1f %.1f %d" $name $worst $total $count]
    lassign [slack_summary $name slow min] worst total count
    puts $channel [format "hold %s slow %.1f %.1f %d" $name $worst $total $count]
}
puts $channel "router_violations $violations"
puts $channel [format "runtime_s global_route %d detailed_route %d total %d" [expr {$global_route_end - $stage_start}] \
    [expr {$detailed_end - $detailed_start}] [expr {[clock seconds] - $stage_start}]]
close $channel
source $::env(FLOW_DIR)/checks.tcl
write_checks 6_route
