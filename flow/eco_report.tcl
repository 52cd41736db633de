# ROUND VERDICT
# The ECO stage starts this script with ECO_JUDGE set, once per mode and corner
# of each round. The wires are read before and after the constraints, as
# sign-off reads them, because the port budgets follow the clock arrivals.
if {[info exists ::env(ECO_JUDGE)]} {
    lassign $::env(ECO_JUDGE) mode corner
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/settings.tcl
    set_thread_count $::env(THREADS)
    define_corners $corner
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
    read_db $::env(ECO_DB)
    read_spef $::env(ECO_SPEF)
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(ECO_SPEF)

    set channel [open $::env(ECO_TABLE) w]
    set groups {}
    foreach clock [all_clocks] {
        lappend groups [get_name $clock] [get_name $clock]
    }
    lappend groups max_delay "path delay"
    foreach {name group} $groups {
        set row [list group $name]
        foreach delay {max min} {
            set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner]
            lappend row [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        puts $channel $row
    }
    # Slacks keep four decimals, or one just under the margin would read as
    # meeting it.
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        set slack [get_property $path slack]
        if {$slack < $eco_hold_margin} {
            puts $channel [list miss [get_full_name [get_property $path endpoint]] [format %.4f $slack]]
        }
    }

    set source [open $::env(ECO_WATCH)]
    foreach name [split [string trim [read $source]] "\n"] {
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports $name]
        }
        set row [list watch $name]
        foreach {delay group} {min "" max "" max "path delay"} {
            set options [list -to $pin -path_delay $delay -corner $corner]
            if {$group ne ""} {
                lappend options -path_group [list $group]
            }
            set slack "-"
            foreach path [find_timing_paths {*}$options] {
                set value [format %.4f [get_property $path slack]]
                if {$slack eq "-" || $value < $slack} {
                    set slack $value
                }
            }
            lappend row $slack
        }
        puts $channel $row
    }
    close $source
    close $channel
    exit
}

set previous 7_eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/extract.tcl
set_propagated_clock [all_clocks]

# SLACK ON EXTRACTED WIRES
# The functional constraints again, on the layout after the hold repair. The
# wires of final.def are extracted as in the ECO rounds.
extract_wires $result_dir/final.def $result_dir/7_eco.spef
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
