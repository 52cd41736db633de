# WORST PATHS BY UNIT
# Setup at the slow corner of one stage's database: placed with ideal clocks,
# after the tree with propagated clocks (both with wires estimated from
# placement), or routed with the stage's extracted SPEF. Paths that start or
# end at an SRAM macro are kept apart, since the macros have typical views
# only and carry a 10% derate.
set previous $::env(TABLE_STAGE)
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl

set wires "placement estimate, ideal clocks"
if {[info exists ::env(TABLE_SPEF)]} {
    set ::clock_tree_built 1
    read_spef $::env(TABLE_SPEF)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(TABLE_SPEF)
    set wires "extracted, propagated clocks"
} elseif {$previous ne "4_place"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set wires "placement estimate, propagated clocks"
} else {
    estimate_parasitics -placement
}

proc end_kind {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return port
    }
    set cell [get_property [get_cells [string range $name 0 [expr {$slash - 1}]]] ref_name]
    if {[regexp {^fake(ram|regfile)_} $cell]} {
        return sram
    }
    return cell
}

# One path to each endpoint with under 100 ps of setup slack, and the counts
# under 0, 10 and 30 ps
set thresholds {0 10 30}
set window 150
set pairs [dict create]
set histogram [dict create]
set worst_paths {}
foreach clock {core_clk half_clk rpt_clk} {
    foreach path [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $window] {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_name [get_full_name $start]
        set end_name [get_full_name $end]
        set class logic
        if {[end_kind $start] eq "sram"} {
            set class sram_launch
        } elseif {[end_kind $end] eq "sram"} {
            set class sram_capture
        } elseif {[end_kind $start] eq "port" || [end_kind $end] eq "port"} {
            set class port
        }
        set key [list $class $clock [unit_of $start_name] [unit_of $end_name]]
        if {![dict exists $pairs $key]} {
            dict set pairs $key [list 0 $slack $start_name $end_name]
        }
        lassign [dict get $pairs $key] count worst worst_start worst_end
        if {$slack < $worst} {
            lassign [list $slack $start_name $end_name] worst worst_start worst_end
        }
        dict set pairs $key [list [expr {$count + 1}] $worst $worst_start $worst_end]
        set row [list $class $clock [unit_of $end_name]]
        if {$slack >= [lindex $thresholds end]} {
            continue
        }
        if {![dict exists $histogram $row]} {
            dict set histogram $row [lrepeat [llength $thresholds] 0]
        }
        set counts [dict get $histogram $row]
        foreach threshold $thresholds index [lsearch -all $thresholds *] {
            if {$slack < $threshold} {
                lset counts $index [expr {[lindex $counts $index] + 1}]
            }
        }
        dict set histogram $row $counts
    }
}

# REPORT
set channel [open $report_dir/${previous}_timing_table.txt w]
puts $channel "stage $previous, $wires, setup at the slow corner"
puts $channel "worst paths by class, clock, start unit and end unit (endpoints under $window ps)"
puts $channel [format "%-13s %-9s %-10s %-10s %6s %8s  %s" class clock start end count worst_ps "worst path"]
set ranked {}
dict for {key value} $pairs {
    lappend ranked [list [lindex $value 1] $key]
}
foreach entry [lsort -real -index 0 $ranked] {
    set key [lindex $entry 1]
    lassign [dict get $pairs $key] count worst worst_start worst_end
    lassign $key class clock start_unit end_unit
    puts $channel [format "%-13s %-9s %-10s %-10s %6d %8.1f  %s -> %s" $class $clock $start_unit $end_unit $count \
        $worst $worst_start $worst_end]
}
puts $channel ""
puts $channel "endpoints by class, clock and end unit under each slack"
puts $channel [format "%-13s %-9s %-10s %8s %8s %8s" class clock unit "<0" "<10" "<30"]
foreach row [lsort [dict keys $histogram]] {
    lassign $row class clock unit
    puts $channel [format "%-13s %-9s %-10s %8d %8d %8d" $class $clock $unit {*}[dict get $histogram $row]]
}

# REPORT LINK
# The worst path from rpt_ready and the worst to each other rpt_* port: its
# slack, the buffers that placement and repair put on it, and the length of
# its nets, routed where the stage has wires and else point to point.
puts $channel ""
puts $channel "report link paths"
puts $channel [format "%-12s %8s %8s %8s %10s  %s" port slack_ps buffers repair length_um endpoint]
foreach {port direction} {rpt_ready from rpt_valid to rpt_last to rpt_data[*] to} {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay max -corner slow]
    if {![llength $paths]} {
        error "timing table: no path $direction $port"
    }
    set path [lindex $paths 0]
    set buffers 0
    set repair 0
    set length 0.0
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set net [$block findNet [get_full_name [get_net -of_objects $pin]]]
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                set length [expr {$length + double([$wire getLength]) / $dbu}]
            } else {
                set box [$net getTermBBox]
                set length [expr {$length + double([$box dx] + [$box dy]) / $dbu}]
            }
        }
        set slash [string last / $name]
        if {$slash < 0 || ![string match *Y $name]} {
            continue
        }
        set instance [string range $name 0 [expr {$slash - 1}]]
        set cell [get_property [get_cells $instance] ref_name]
        if {[regexp {^(BUF|HB)} $cell]} {
            incr buffers
        }
        if {[instance_class $instance] in {repair ports}} {
            incr repair
        }
    }
    set endpoint [get_full_name [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]]
    puts $channel [format "%-12s %8.1f %8d %8d %10.1f  %s" $port [get_property $path slack] $buffers $repair $length $endpoint]
}

close $channel
puts "timing table: $report_dir/${previous}_timing_table.txt"
