proc unit_of {pin_name} {
    set name [lindex [split $pin_name /] 0]
    if {[string match u_* $name]} {
        return [lindex [split $name .] 0]
    }
    return top
}

# Classes of placed cells, by the names that each stage gives its own cells
proc instance_class {name} {
    foreach {class patterns} {
        tree {clkbuf_* fe_clk_delay_*}
        hold {hold* eco_hold_*}
        repair {rebuffer* remap* load_slew* max_cap* split* wire* gate_resize*}
        ports {input* output* port_*}
        scan {scan_*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $class
            }
        }
    }
    return logic
}

proc slack_summary {clock corner delay} {
    set worst 0.0
    set worst_paths [find_timing_paths -path_group [list $clock] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $worst_paths] > 0} {
        set worst [get_property [lindex $worst_paths 0] slack]
    }
    set paths [find_timing_paths -path_group [list $clock] -path_delay $delay -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set units {}
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
        dict incr units [unit_of [get_full_name [get_property $path endpoint]]]
    }
    return [list $worst $total [llength $paths] $units]
}

# STAGE SUMMARY
# Every line is "KEY value ...", for the flow's gate and the run records.
proc report_stage {stage} {
    global block dbu report_dir
    set lines {}

    # SLACK
    # Setup is judged at the slow corner. Hold is shown at the fast corner, but
    # with ideal clocks it means little before the tree is built. Paths under
    # set_max_delay, the crossings and the ports timed into another clock's
    # registers, form a group of their own, shown as max_delay.
    set groups {}
    foreach clock [all_clocks] {
        lappend groups [get_name $clock] [get_name $clock]
    }
    lappend groups max_delay "path delay"
    foreach {name group} $groups {
        lassign [slack_summary $group slow max] worst total count units
        lappend lines [format "setup %s slow %.1f %.1f %d %s" $name $worst $total $count [join [dict keys $units] ,]]
        dict for {unit failing} $units {
            lappend lines [format "setup_unit %s %s %d" $name $unit $failing]
        }
        lassign [slack_summary $group fast min] worst total count units
        lappend lines [format "hold %s fast %.1f %.1f %d" $name $worst $total $count]
    }

    # CELLS
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set counts [dict create macro 0 tap 0 fill 0 cell 0 slvt 0 spare 0]
    set classes [dict create logic 0 tree 0 hold 0 repair 0 ports 0 scan 0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            dict incr counts macro
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master isFiller]} {
            dict incr counts fill
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts tap
            continue
        }
        if {[is_spare $inst]} {
            dict incr counts spare
            continue
        }
        dict incr counts cell
        if {[string match *_SL $name]} {
            dict incr counts slvt
        }
        dict incr classes [instance_class [$inst getName]]
    }
    set cells [dict get $counts cell]
    set placed [expr {$cells + [dict get $counts tap]}]
    lappend lines "instances cells $cells taps [dict get $counts tap] macros [dict get $counts macro] fill [dict get $counts fill]"
    lappend lines "placed_instances without_macros $placed with_macros [expr {$placed + [dict get $counts macro]}]"
    lappend lines "instance_classes $classes taps [dict get $counts tap]"
    lappend lines "spares [dict get $counts spare]"
    # Spares are counted apart from the cells, the placed instances and the
    # SLVT share, and their area is in the cell area. The share counts every
    # other standard cell but taps and fill.
    lappend lines [format "slvt_share %.2f %d %d" [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}] \
        [dict get $counts slvt] $cells]
    lappend lines [format "area cells %.1f macros %.1f core %.1f utilization %.2f" \
        $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

    set channel [open $report_dir/${stage}_summary.txt w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel

    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance} > $report_dir/${stage}_paths.txt
    report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 200 \
        -endpoint_path_count 1 -format end > $report_dir/${stage}_ends.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}
