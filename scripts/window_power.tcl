source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# TYPICAL CORNER
foreach library [corner_libraries TT] {
    read_liberty $library
}

# DESIGN
read_db $::env(POWER_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# PARASITICS
# A routed database is extracted with the kit's rules. A placed one gets
# estimates from placement, and its clocks have no tree yet.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # Power sees the extracted wires only once they are read back as SPEF.
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef [file rootname $::env(SAIF)].spef
    write_spef $spef
    read_spef $spef
    puts "parasitics extracted"
    report_net -digits 4 [get_nets -of_objects [get_ports core_clk]]
} else {
    estimate_parasitics -placement
    puts "parasitics placement"
}

# ACTIVITY OF ONE WINDOW
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation
report_power

# SPARE CELLS
# The spares are in the netlist with their inputs tied, so they count in the
# groups above and add leakage alone.
set spares [get_cells -quiet spare_*]
puts "spare_cells [llength $spares]"
if {[llength $spares]} {
    set spare_report [file rootname $::env(SAIF)]_spares.json
    report_power -instances $spares -format json -digits 6 > $spare_report
    puts "spare_power $spare_report"
}
