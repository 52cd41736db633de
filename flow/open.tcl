source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir

# LIBRARIES
define_corners slow fast
foreach library [corner_libraries SS] {
    read_liberty -corner slow $library
}
foreach library [corner_libraries FF] {
    read_liberty -corner fast $library
}

# DESIGN
if {$previous eq ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $result_dir/$previous.odb
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
