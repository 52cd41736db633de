# The wires are extracted by OpenROAD's extractor, as sign-off extracts them,
# from a DEF of the layout with the database's via resistances. The router's
# own extraction adds about 2.7 times as much capacitance for the metal on the
# layers above and below a wire, which gave nets a median capacitance 1.22
# times sign-off's and read hold up to 3.4 ps better. None of its options
# closes that gap.
proc extract_wires {def spef} {
    global tech_lef cell_lefs macro_lefs kit_dir
    set script [file rootname $spef]_extract.tcl
    set channel [open $script w]
    foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
        puts $channel [list read_lef $lef]
    }
    puts $channel [list read_def $def]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            puts $channel "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
        }
    }
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel [list extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules]
    puts $channel [list write_spef $spef]
    close $channel
    file delete $spef
    exec openroad -no_splash -no_init -threads $::env(THREADS) -exit $script > [file rootname $spef]_extract.log 2>@1
    if {![file exists $spef]} {
        error "extraction wrote no $spef, see [file rootname $spef]_extract.log"
    }
}

