set previous 7_eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set_propagated_clock [all_clocks]

# SLACK ON EXTRACTED WIRES
# The functional constraints again, on the layout after the shift-mode repair.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $result_dir/7_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $result_dir/7_eco.spef
}
report_stage 7_eco
report_clocks 7_eco

set source [open $report_dir/7_eco_route.txt]
set routed [read $source]
close $source
set channel [open $report_dir/7_eco_summary.txt a]
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [slack_summary $name fast max] worst total count
    puts $channel [format "setup %s fast %.1f %.1f %d" $name $worst $total $count]
    lassign [slack_summary $name slow min] worst total count
    puts $channel [format "hold %s slow %.1f %.1f %d" $name $worst $total $count]
}
puts -nonewline $channel $routed
close $channel
source $::env(FLOW_DIR)/checks.tcl
write_checks 7_eco
