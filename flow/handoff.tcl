source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set handoff_dir $result_dir/handoff
file mkdir $handoff_dir
set corner $::env(HANDOFF_CORNER)

# LIBRARIES
# A timing model is written in a session that holds its own corner alone,
# because with both corners loaded the fast model takes the slow delays.
if {$corner eq "views"} {
    set libraries [corner_libraries SS]
} else {
    set libraries [corner_libraries [dict get {slow SS fast FF} $corner]]
}
foreach library $libraries {
    read_liberty $library
}
read_db $result_dir/7_eco.odb

# VIEWS
if {$corner eq "views"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/prs_engine.lef
    write_verilog $handoff_dir/prs_engine.v
    exit
}

# CONSTRAINTS OF THE MODEL
# The inputs' driving cell is left out of the model's constraints, since it
# would be counted into every arc and the integrating level gives its own.
set source [open $::env(SDC_FILE)]
set model_sdc $handoff_dir/prs_engine_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $model_sdc
source $platform_dir/setRC.tcl
read_spef $result_dir/7_eco.spef

# TIMING MODEL
write_timing_model -library_name prs_engine_$corner -cell_name prs_engine $handoff_dir/prs_engine_$corner.lib
