source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set timing_dir $::env(ECO_BUILD)/timing
file mkdir $timing_dir

# SESSION OF ONE MODE AND CORNER
# Several corners loaded in one session mix a generated clock's latencies, so
# each layout, mode and corner is timed alone. The wires are read before and
# after the constraints, as sign-off reads them. The constraints' port budgets
# follow the clock tree's arrivals only once ::clock_tree_built is set.
if {[info exists ::env(METAL_ECO_JUDGE)]} {
    lassign $::env(METAL_ECO_JUDGE) side mode corner
    set ::clock_tree_built 1
    define_corners $corner
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
    read_db $::env(METAL_ECO_DB)
    read_spef $::env(METAL_ECO_SPEF)
    read_sdc $::env(METAL_ECO_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(METAL_ECO_SPEF)

    # Worst setup and hold of each clock group and of the max-delay paths,
    # then the worst of each endpoint over all groups, in ps to four decimals
    set channel [open $timing_dir/${side}_${mode}_$corner.txt w]
    set groups {}
    foreach clock [all_clocks] {
        lappend groups [get_name $clock] [get_name $clock]
    }
    lappend groups max_delay "path delay"
    foreach {name group} $groups {
        set row [list group $name]
        foreach delay {max min} {
            set paths [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner]
            lappend row [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        puts $channel [join $row]
    }
    set endpoints [dict create]
    foreach {delay index} {max 0 min 1} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
            -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $endpoints $name]} {
                dict set endpoints $name {- -}
            }
            set slacks [dict get $endpoints $name]
            if {[lindex $slacks $index] eq "-" || $slack < [lindex $slacks $index]} {
                dict set endpoints $name [lreplace $slacks $index $index $slack]
            }
        }
    }
    dict for {name slacks} $endpoints {
        set values [lmap slack $slacks { expr {$slack eq "-" ? $slack : [format %.4f $slack]} }]
        puts $channel "endpoint $name [join $values]"
    }
    close $channel
    exit
}

# EXTRACTION
# The layout's wires are extracted as sign-off extracts them, with the via
# resistances that the platform sets on the base database. Those are given in
# the Liberty's units, so the libraries are read first.
set side $::env(METAL_ECO_SIDE)
if {$side eq "base"} {
    set database $::env(ECO_BASE_DB)
    set def $::env(ECO_BASE_DEF)
} else {
    set database $::env(ECO_BUILD)/final.odb
    set def $::env(ECO_BUILD)/final.def
}
foreach library [corner_libraries SS] {
    read_liberty $library
}
read_db $::env(ECO_BASE_DB)
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/extract.tcl
extract_wires $def $timing_dir/$side.spef

# TIMING
set modes [list func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
foreach {mode sdc} $modes {
    foreach corner $eco_corners {
        set name ${side}_${mode}_$corner
        set ::env(METAL_ECO_JUDGE) [list $side $mode $corner]
        set ::env(METAL_ECO_DB) $database
        set ::env(METAL_ECO_SPEF) $timing_dir/$side.spef
        set ::env(METAL_ECO_SDC) $sdc
        file delete $timing_dir/$name.txt
        if {[catch {exec {*}$::env(TIMING_SESSION) $::env(FLOW_DIR)/metal_eco_timing.tcl > $timing_dir/$name.log 2>@1}] \
            || ![file exists $timing_dir/$name.txt]} {
            error "timing of the $side layout in $mode mode at $corner failed, see $timing_dir/$name.log"
        }
        puts "metal ECO: timed $side $mode $corner"
    }
}
