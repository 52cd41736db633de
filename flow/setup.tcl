set previous ""
source $::env(FLOW_DIR)/open.tcl

report_design_area
write_db $result_dir/1_setup.odb
