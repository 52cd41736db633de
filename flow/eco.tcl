set previous 6_route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set stage_start [clock seconds]

# SHIFT-MODE HOLD
# This session reads the shift constraints, under which one scan clock drives
# both clock trees. The clock tree stage balances the fe_clk tree to the
# core_clk registers at SS, and what still misses hold here gets delay buffers
# at its endpoint, one at a time until it meets the margin. A miss at more
# endpoints than the limit stops the run, since it means the balance failed.
remove_fillers
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $result_dir/7_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $result_dir/7_eco_before.spef
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

proc worst_hold {pin} {
    set worst ""
    foreach corner {slow fast} {
        set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
        if {[llength $paths] > 0} {
            set slack [get_property [lindex $paths 0] slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

global_route -start_incremental
set endpoints {}
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$endpoint ni $endpoints} {
            lappend endpoints $endpoint
        }
    }
}
if {[llength $endpoints] > $eco_hold_endpoints} {
    error "shift-mode hold misses at [llength $endpoints] endpoints, more than $eco_hold_endpoints"
}
set inserted 0
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] == 0} {
        set pin [get_ports $endpoint]
    }
    for {set count 0} {$count < $eco_hold_buffers && [worst_hold $pin] < $hold_margin} {incr count} {
        if {[get_property $pin is_port]} {
            set net [get_nets -of_objects $pin]
            insert_buffer -net $net -buffer_cell $eco_hold_buffer -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted
        } else {
            insert_buffer -load_pins $pin -buffer_cell $eco_hold_buffer -buffer_name eco_hold_$inserted \
                -net_name eco_hold_$inserted
        }
        incr inserted
        estimate_parasitics -global_routing
    }
    puts [format "ECO: %s hold %.1f ps after %d buffers" $endpoint [worst_hold $pin] $count]
}
detailed_placement
check_placement -verbose

# Nets of new and moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $inserted buffers, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $detailed_route_iterations -output_drc $report_dir/7_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router_violations $violations"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $result_dir/7_eco.odb
write_def $result_dir/final.def
set channel [open $report_dir/7_eco_route.txt w]
puts $channel "router_violations $violations"
puts $channel "eco_hold_buffers $inserted"
puts $channel "nets_routed_again [dict size $touched]"
puts $channel "runtime_s [expr {[clock seconds] - $stage_start}]"
close $channel
