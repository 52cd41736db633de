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

# WEST EDGE
# Most of the FIFO's drop lies on the way from mid-height to the strap ends, not
# in its own vias. Pairs halfway between the regular ones carry its current, and
# the M5 pairs also give each of its M4 bars three or four vias to each net.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$m7_offset + $m7_pitch / 4.0}] -number_of_straps $west_m7_pairs -extend_to_boundary
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [expr {$m5_offset + $m5_pitch / 4.0}] -number_of_straps $west_m5_pairs

# ROW ENDS
# The rails stop at each macro halo wherever the regular straps happen to fall,
# so a cell at the end of a row piece could draw through up to 4 um of rail.
# Each row end beside a macro or at the core edge gets a narrow M5 strap for a
# net with no strap within reach. The straps already asked for are rebuilt here
# from the settings, since pdngen draws nothing before it runs.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
# pdngen left out new straps 0.1 um from another one, and it drops some or all
# of the via stacks of a strap that reaches into the halo, so such a strap does
# not count as serving the end.
set strap_clearance 0.3
set end_inset 0.1

set m5_straps {}
set regular_pairs [expr {int(($core_right - $core_left) / $m5_pitch) + 1}]
foreach {first count} [list $m5_offset $regular_pairs [expr {$m5_offset + $m5_pitch / 4.0}] $west_m5_pairs] {
    for {set index 0} {$index < $count} {incr index} {
        set center [expr {$core_left + $first + $index * $m5_pitch}]
        foreach net_name {VSS VDD} {
            if {$center - $m5_width / 2 < $core_right} {
                lappend m5_straps [list $net_name [expr {$center - $m5_width / 2}] [expr {$center + $m5_width / 2}]]
            }
            set center [expr {$center + $m5_width + $m5_spacing}]
        }
    }
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# An end is kept where cells can stand beside it, not where two halos meet.
set row_ends [list $core_left 1 $core_right -1]
foreach macro $macro_boxes {
    lassign $macro left bottom right top
    foreach {edge direction} [list $right 1 $left -1] {
        set beside [expr {$edge + $direction * 0.5}]
        if {$beside <= $core_left || $beside >= $core_right} {
            continue
        }
        set covered 0
        foreach other $macro_boxes {
            lassign $other other_left other_bottom other_right other_top
            if {$beside > $other_left && $beside < $other_right && $other_bottom < $top && $other_top > $bottom} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend row_ends $edge $direction
        }
    }
}

set edge_straps {}
foreach {edge direction} $row_ends {
    foreach net_name {VDD VSS} {
        set distance inf
        foreach strap $m5_straps {
            lassign $strap strap_net low high
            if {$strap_net ne $net_name} {
                continue
            }
            if {$direction > 0 && $low >= $edge + $end_inset} {
                set distance [expr {min($distance, $low - $edge)}]
            } elseif {$direction < 0 && $high <= $edge - $end_inset} {
                set distance [expr {min($distance, $edge - $high)}]
            }
        }
        if {$distance <= $edge_reach} {
            continue
        }
        if {$direction > 0} {
            set low [expr {ceil(($edge + $end_inset) / 0.004) * 0.004}]
        } else {
            set low [expr {floor(($edge - $end_inset) / 0.004) * 0.004 - $edge_m5_width}]
        }
        # pdngen refuses a strap whose offset plus width passes the core width.
        set low [expr {min($low, floor(($core_right - 1.5 * $edge_m5_width) / 0.004) * 0.004)}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach strap $m5_straps {
                lassign $strap strap_net strap_low strap_high
                if {$low < $strap_high + $strap_clearance && $low + $edge_m5_width > $strap_low - $strap_clearance} {
                    if {$direction > 0} {
                        set low [expr {ceil(($strap_high + $strap_clearance) / 0.004) * 0.004}]
                    } else {
                        set low [expr {floor(($strap_low - $strap_clearance) / 0.004) * 0.004 - $edge_m5_width}]
                    }
                    set moved 1
                }
            }
        }
        # A strap moved past more than one regular strap would no longer serve the end.
        set shift [expr {$direction > 0 ? $low - $edge : $edge - $low - $edge_m5_width}]
        if {$shift > 2.0 * $edge_reach || $low < $core_left} {
            continue
        }
        lappend m5_straps [list $net_name $low [expr {$low + $edge_m5_width}]]
        lappend edge_straps $net_name [expr {$low + $edge_m5_width / 2.0 - $core_left}]
        puts [format "Row end %.3f um: %s strap at %.3f um, nearest one was %.2f um away" $edge $net_name $low $distance]
    }
}
foreach {net_name offset} $edge_straps {
    add_pdn_stripe -grid core -layer M5 -width $edge_m5_width -pitch $m5_pitch -offset $offset -number_of_straps 1 \
        -nets $net_name
}

# MACRO GRID
# The macros' supply pins are M4 bars, tied to the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# IR DROP AT THE FLOORPLAN
set ir_stage 3_power_grid
source $::env(FLOW_DIR)/ir_drop.tcl

write_db $result_dir/3_power_grid.odb
