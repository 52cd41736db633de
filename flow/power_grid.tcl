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
