set previous 7_eco
source $::env(FLOW_DIR)/open.tcl

# IR DROP OF THE ROUTED LAYOUT
# The macros draw the power that the requirements give them for IR, and the
# cells share by area the routed estimate's cell power of the settings. The
# run fails above the limit on either rail.
set ir_stage 7_eco
set cell_power_mw $routed_cell_power_mw
set ir_limit_pct 3.0
source $::env(FLOW_DIR)/ir_drop.tcl

set channel [open $report_dir/7_eco_ir.txt w]
set over {}
foreach {net_name voltage} [list VDD $ir_voltage VSS 0.0] {
    set worst 0.0
    set source [open $report_dir/7_eco_ir_$net_name.csv]
    gets $source
    while {[gets $source line] >= 0} {
        set worst [expr {max($worst, abs([lindex [split $line ,] end] - $voltage))}]
    }
    close $source
    set percent [expr {100.0 * $worst / $ir_voltage}]
    puts $channel [format "ir_drop %s %.2f" $net_name $percent]
    if {$percent > $ir_limit_pct} {
        lappend over [format "%s %.2f%%" $net_name $percent]
    }
}
close $channel
if {[llength $over]} {
    error "IR drop over the limit of $ir_limit_pct%: [join $over {, }]"
}
