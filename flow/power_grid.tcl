set previous 2_floorplan
source $::env(FLOW_DIR)/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries the block's supplies north to south and M5 runs beside it, since
# M7 alone at its track share drops most of the budget. M6 ties the two.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stacked V6 cuts at the default pitch break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# MACRO GRID
# The macros' supply pins are M4 bars, tied to the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SUPPLY PINS
# The parent reaches the M7 straps only at the block's north and south edges,
# so each strap gets a pin at both ends and nowhere else.
set die [$block getDieArea]
set pin_length [expr {int($supply_pin_length * $dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]
set sources {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
            foreach {y1 y2} [list [$die yMin] [expr {[$die yMin] + $pin_length}] [expr {[$die yMax] - $pin_length}] [$die yMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m7 [$box xMin] $y1 [$box xMax] $y2
                $pin setPlacementStatus FIRM
                lappend sources $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {($y1 + $y2) / 2.0 / $dbu}] [expr {double([$box xMax] - [$box xMin]) / $dbu}]
            }
        }
    }
}

# IR DROP AT THE FLOORPLAN
# Fed only at the strap ends, with the macros at their stated power. The cells
# are not placed yet and add their share at placement.
foreach {master power} $macro_power_mw {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
        }
    }
}
foreach {net_name voltage} [list VDD $ir_voltage VSS 0.0] {
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    set source_file $report_dir/3_sources_$net_name.csv
    set channel [open $source_file w]
    foreach {name x y size} $sources {
        if {$name eq $net_name} {
            puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
        }
    }
    close $channel
    analyze_power_grid -net $net_name -corner slow -vsrc $source_file \
        -voltage_file $report_dir/3_ir_$net_name.csv -error_file $report_dir/3_grid_$net_name.txt
}

write_db $result_dir/3_power_grid.odb
