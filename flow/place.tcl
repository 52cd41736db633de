set previous 3_power_grid
source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GAPS
# Above the store banks M6 is the only horizontal layer, so logic in the gap
# beside one bank that talks to the gap beside another routes over the banks
# and crowds M6. During global placement a partial blockage holds each gap to
# the density that the bank registers placed there need. It is taken out
# before legalization, since the gaps' end caps lie under it.
set bank_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend bank_edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set bank_edges [lsort -integer -index 0 $bank_edges]
set gap_blockages {}
foreach bank $bank_edges next [lrange $bank_edges 1 end] {
    lassign $bank left right bottom top
    set gap_end [expr {$next eq "" ? [[$block getCoreArea] xMax] : [lindex $next 0] - int($store_channel * $dbu)}]
    if {$gap_end > $right} {
        set blockage [odb::dbBlockage_create $block $right $bottom $gap_end $top]
        $blockage setMaxDensity $gap_density
        lappend gap_blockages $blockage
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
foreach blockage $gap_blockages {
    odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# SPARE CELLS
# The islands go in once the chains are stitched and their pins placed, so
# that neither sees them, and they are fixed before legalization.
source $::env(FLOW_DIR)/spare_insert.tcl

# PORT BUFFERS
# Every port but the clock inputs gets a buffer of its own, after the scan
# inputs have been joined to their chains. The buffer command leaves out the
# forwarded rpt_clk, so it gets one here by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports $block $port_buffer

# DESIGN REPAIR
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports scan_en]
global_connect

# TIMING REPAIR
# Setup is repaired at the slow corner with both corners loaded. The margin
# covers what the trial route's wires add to the placement estimate on the
# twiddle table reads, the paths that lost most there.
source $::env(FLOW_DIR)/report.tcl
report_stage 4_place_unrepaired
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# Legalizing the repaired cells moves some of them far enough to lose the
# setup that the repair won, so setup is repaired again on the legal
# placement, and legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

# Repair may take out a port's buffer, which sign-off wants at every port.
if {[buffer_bare_ports $block $port_buffer]} {
    detailed_placement
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_place
source $::env(FLOW_DIR)/checks.tcl
write_checks 4_place

# IR DROP WITH PLACED CELLS
set ir_stage 4_place
source $::env(FLOW_DIR)/ir_drop.tcl

write_db $result_dir/4_place.odb
write_def $result_dir/4_place.def
