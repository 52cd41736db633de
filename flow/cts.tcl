set previous 4_place
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set stage_start [clock seconds]

proc move_center {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc location_um {inst} {
    set box [$inst getBBox]
    return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# UNIT CLOCK GATES
# The placer leaves each unit gate next to its enable logic in u_clocks. The
# gate goes to the centroid of its unit's cells, so that the trunk carries one
# gated branch to each unit and the unit's subtree hangs below it.
set unit_counts {}
set unit_sum_x {}
set unit_sum_y {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $clock_gated_units} continue
    lassign [$inst getLocation] x y
    dict incr unit_counts $unit
    dict incr unit_sum_x $unit [expr {$x + [$master getWidth] / 2}]
    dict incr unit_sum_y $unit [expr {$y + [$master getHeight] / 2}]
}
foreach unit $clock_gated_units {
    set gate [$block findInst u_clocks.u_gate_[string range $unit 2 end].u_icg]
    set count [dict get $unit_counts $unit]
    set from [location_um $gate]
    move_center $gate [expr {[dict get $unit_sum_x $unit] / $count}] [expr {[dict get $unit_sum_y $unit] / $count}]
    puts "Clock gate [$gate getName] of $unit ($count cells): $from -> [location_um $gate]"
}

# HALF-RATE GATES
# Both divider gates sit by the report pins on the east edge, rpt_clk's so that
# the forwarded clock leaves the block close to the data it times.
set pin_sum_y 0
set pin_count 0
foreach bterm [$block getBTerms] {
    if {![string match rpt_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set pin_sum_y [expr {$pin_sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr pin_count
}
set report_y [expr {$pin_sum_y / $pin_count}]
set report_x [expr {[[$block getCoreArea] xMax] - int($report_gate_inset * $dbu)}]
set row_pitch [[[$block findInst u_clocks.u_rpt_gate.u_icg] getMaster] getHeight]
foreach name {u_clocks.u_rpt_gate.u_icg u_clocks.u_half_gate.u_icg} offset {0 1} {
    set gate [$block findInst $name]
    set from [location_um $gate]
    move_center $gate $report_x [expr {$report_y + $offset * $row_pitch}]
    puts "Clock gate $name: $from -> [location_um $gate]"
}

# FIFO MACRO GATES
# Each port clock of the FIFO macro has a gate of its own, and the gate's net
# has the macro pin as its only sink. The gate goes next to that pin, so the
# tree reaches the pin through the gate alone, and the legalizer moves it out
# of the macro's halo.
set fifo_macro [$block findInst u_fifo.u_ram.u_macro]
foreach {gate_name pin_name} {u_fifo.u_write_gate.u_icg wclk u_fifo.u_read_gate.u_icg rclk} {
    set gate [$block findInst $gate_name]
    set pin_box [[$fifo_macro findITerm $pin_name] getBBox]
    set from [location_um $gate]
    move_center $gate [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    puts "Clock gate $gate_name of the FIFO macro's $pin_name: $from -> [location_um $gate]"
}
detailed_placement

# CLOCK TREES
# The tree builder gives each SRAM clock pin a leaf buffer of its own inside
# the register tree of its clock and balances it with the registers, so the
# SRAMs stay on their nets. The FIFO macro's pins hang below their gates. The
# clock report gives every macro pin's latency against the registers' mean.
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $report_dir/5_cts_tree.txt

# MACRO CLOCK LEAD
# The SRAM views ask 50 ps of hold at their inputs at every corner, and their
# paths have over 200 ps of setup to spare at SS both ways. Where the tree
# reaches an SRAM clock pin through a chain of single buffers, the pin leaves
# its leaf buffer for the net that feeds it, so the bank is clocked one buffer
# delay ahead of the registers around it. The driver of that net takes the
# leaf buffer's size where it is smaller, to keep the pin's slew. A pin whose
# leaf buffer hangs on a branching net stays, since the long wire to it there
# gave up to 118 ps of slew at SS.
set sram_macros [lsearch -all -inline [lmap inst [$block getInsts] \
    { expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : ""} }] ?*]
proc net_terms {net direction} {
    lsearch -all -inline [lmap term [$net getITerms] \
        { expr {[$term getIoType] eq $direction && [[$term getMTerm] getSigType] ni {POWER GROUND} ? $term : ""} }] ?*
}
set lead_pins 0
set lead_buffers 0
foreach macro $sram_macros {
    set pin [$macro findITerm clk]
    for {set level 0} {$level < $macro_clock_lead_levels} {incr level} {
        set net [$pin getNet]
        set drivers [net_terms $net OUTPUT]
        if {[llength [net_terms $net INPUT]] != 1 || [llength $drivers] != 1} break
        set buffer [[lindex $drivers 0] getInst]
        if {![string match clkbuf_* [$buffer getName]]} break
        set leaf_master [$buffer getMaster]
        set upstream [[$buffer findITerm A] getNet]
        if {[llength [net_terms $upstream INPUT]] != 1} break
        $pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $pin connect $upstream
        set driver [[lindex [net_terms $upstream OUTPUT] 0] getInst]
        if {[string match clkbuf_* [$driver getName]] && [[$driver getMaster] getWidth] < [$leaf_master getWidth]} {
            $driver swapMaster $leaf_master
        }
        incr lead_buffers
    }
    if {$level > 0} {
        incr lead_pins
    }
}
puts "Macro clock lead: $lead_pins SRAM clock pins moved up, $lead_buffers tree buffers removed"

# SHIFT-MODE BALANCE
# One scan clock drives both clock ports in shift mode, and the fe_clk tree,
# with under 200 registers, is far shorter than the core_clk tree. Its flops
# would launch into the FIFO's core-side synchronizers before those capture, so
# buffers at the fe_clk port delay that tree to the core_clk registers' mean
# arrival at SS. In the functional mode fe_clk is asynchronous to the core, and
# its port budgets count from its own mean arrival once the SDC is read again.
proc register_mean {clock corner} {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    set step [expr {max(1, [llength $pins] / 200)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set latency [clock_arrival [lindex $pins $index] $corner $clock]
        if {$latency ne ""} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF DRIVE
# A tree buffer whose register clock pins read over the target at the slow
# corner takes the next larger buffer of the list, until every pin is under it
# or the buffer is the largest. Each round times the tree again.
proc leaf_drive_misses {} {
    set worst {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $::clock_pin_slew_target} continue
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            error "Leaf drive: [get_full_name $pin] reads [format %.1f $slew] ps at SS and its net has no driving pin"
        }
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
            dict set worst $name $slew
        }
    }
    return $worst
}
set leaf_swaps 0
for {set round 0} {$round < [llength $clock_buffers]} {incr round} {
    set misses [leaf_drive_misses]
    set swapped 0
    dict for {name slew} $misses {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $clock_buffers $master]
        if {![string match clkbuf_* $name] || $size < 0 || $size == [llength $clock_buffers] - 1} {
            puts [format "Leaf drive: %s (%s) keeps its size, its pins read %.1f ps at SS" $name $master $slew]
            continue
        }
        set larger [lindex $clock_buffers [expr {$size + 1}]]
        puts [format "Leaf drive: %s %s -> %s, its pins read %.1f ps at SS" $name $master $larger $slew]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr swapped
    }
    if {!$swapped} break
    incr leaf_swaps $swapped
    estimate_parasitics -placement
}
puts [format "Leaf drive: %d buffer sizes raised, %d drivers over %.1f ps at SS" \
    $leaf_swaps [dict size [leaf_drive_misses]] $clock_pin_slew_target]

set fe_port_net [[[$block findBTerm fe_clk] getNet] getName]
set delay_buffers 0
while {[register_mean core_clk slow] - [register_mean fe_clk slow] > $clock_balance_tolerance} {
    insert_buffer -net [get_nets $fe_port_net] -buffer_cell $clock_delay_buffer \
        -buffer_name fe_clk_delay_$delay_buffers -net_name fe_clk_delay_$delay_buffers
    incr delay_buffers
    estimate_parasitics -placement
}
puts [format "Shift-mode balance: %d buffers at fe_clk, register means %.1f ps (core_clk) and %.1f ps (fe_clk) at SS" \
    $delay_buffers [register_mean core_clk slow] [register_mean fe_clk slow]]

# SCAN CHAIN ORDER
# The chains were stitched before the tree existed, so they are reordered by
# clock leaf here, ahead of any hold repair.
source $::env(FLOW_DIR)/scan_reorder.tcl

# PORT BUDGETS
# The ingress budgets count from the mean arrival of the tree that is now
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage 5_cts_unrepaired
report_clocks 5_cts_unrepaired

# DESIGN REPAIR
# The divider's enable now runs to the gates on the east edge.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports scan_en]
global_connect

# TIMING REPAIR
# Setup and hold are repaired over both corners. The SRAM inputs need 50 ps of
# hold at every corner in their views. Hold repair pads with delay cells alone,
# and where such a cell lands on a path that also binds setup it takes the
# setup margin, so setup is repaired once more behind it.
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
set_dont_use $hold_blocked
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $hold_blocked
set_dont_use $dont_use
repair_timing -setup -setup_margin $cts_setup_margin

# Repair may take out a port's buffer, which sign-off wants at every port.
source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports $block $port_buffer
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
report_clocks 5_cts
report_runtime 5_cts $stage_start
source $::env(FLOW_DIR)/checks.tcl
write_checks 5_cts

write_db $result_dir/5_cts.odb
