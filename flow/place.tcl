set previous 3_power_grid
source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
proc report_clock_slack {clock corner} {
    set paths [find_timing_paths -path_group $clock -path_delay max -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    return [list $worst $total [llength $paths]]
}
set channel [open $report_dir/4_place_timing.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [report_clock_slack $name slow] worst total count
    set line [format "Setup %-9s slow  WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $name $worst $total $count]
    puts $line
    puts $channel $line
}
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report_dir/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.txt

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "Placed: %d instances besides macros and fill, cell area %.1f um2, utilization %.1f%%" \
    $cell_count $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# IR DROP WITH PLACED CELLS
set ir_stage 4_place
source $::env(FLOW_DIR)/ir_drop.tcl

write_db $result_dir/4_place.odb
write_def $result_dir/4_place.def
