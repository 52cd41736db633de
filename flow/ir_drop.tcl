# The parent reaches the M7 straps only at the block's north and south edges,
# where the grid gives each strap a pin, so the run feeds the grid there alone.
# Macros draw their stated power. Placed cells share the planning figure for
# the cells by area, since no workload has run on the netlist yet.
set sources {}
foreach net_name {VDD VSS} {
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend sources $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        }
    }
}

set placed_cells {}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw [$master getName]] * 1e-3}]
    } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lappend placed_cells $inst $area
        set placed_area [expr {$placed_area + $area}]
    }
}
foreach {inst area} $placed_cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_power_mw * 1e-3 * $area / $placed_area}]
}

foreach {net_name voltage} [list VDD $ir_voltage VSS 0.0] {
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    set source_file $report_dir/${ir_stage}_sources_$net_name.csv
    set channel [open $source_file w]
    foreach {name x y size} $sources {
        if {$name eq $net_name} {
            puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
        }
    }
    close $channel

    set voltage_file $report_dir/${ir_stage}_ir_$net_name.csv
    analyze_power_grid -net $net_name -corner slow -vsrc $source_file -voltage_file $voltage_file \
        -error_file $report_dir/${ir_stage}_grid_$net_name.txt

    set worst 0.0
    set worst_inst ""
    set channel [open $voltage_file]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $voltage)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_inst [lindex $fields 0]
        }
    }
    close $channel
    puts [format "IR drop %s: %.1f mV, %.2f%% of %.2f V at %s (%d cells placed)" $net_name [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / $ir_voltage}] $ir_voltage $worst_inst [expr {[llength $placed_cells] / 2}]]
}
