# CORNER VERDICT
# The stage starts this script again with VT_JUDGE set, once for each mode and
# corner, on the database before and after the swap. The wires are read before
# and after the constraints, as the ECO stage's verdicts read them.
if {[info exists ::env(VT_JUDGE)]} {
    lassign $::env(VT_JUDGE) mode corner
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/settings.tcl
    set_thread_count $::env(THREADS)
    define_corners $corner
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
    read_db $::env(VT_DB)
    read_spef $::env(VT_SPEF)
    read_sdc $::env(VT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VT_SPEF)

    set channel [open $::env(VT_TABLE) w]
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
        puts $channel $row
    }

    # Nets of the hold paths near the margin are listed, so that no cell they
    # drive is swapped. A lighter load speeds up their drivers.
    set misses 0
    set nets [dict create]
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$eco_hold_margin + $vt_hold_guard}]] {
        if {[get_property $path slack] < $eco_hold_margin} {
            incr misses
        }
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {[llength $net]} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    puts $channel [list hold_misses $misses]
    foreach net [lsort [dict keys $nets]] {
        puts $channel [list near $net]
    }
    puts $channel [list limits [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

    # Leakage does not depend on the mode, so the functional sessions report it.
    # The macro group is taken off to give the standard cells' share.
    if {$mode eq "func"} {
        set power [sta::design_power [sta::find_corner $corner]]
        puts $channel [list leakage [lindex $power 2] [lindex $power 18]]
        report_power -corner $corner > $::env(VT_POWER)
    }
    close $channel
    exit
}

set ::clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
set work_dir $result_dir/vt
file mkdir $report_dir $work_dir
set stage_start [clock seconds]

# DESIGN
# The hold-repaired database is kept as it was, for reference, and the swap
# overwrites the stage's own.
file copy -force $result_dir/7_eco.odb $result_dir/7_eco_hold.odb
define_corners SS
foreach library [corner_libraries SS] {
    read_liberty -corner SS $library
}
read_db $result_dir/7_eco_hold.odb
set db [ord::get_db]
set block [ord::get_db_block]
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The swap keeps every wire, so one extraction serves the timing before and
# after it. Timing sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $work_dir/routed.spef
read_spef $work_dir/routed.spef

# JUDGEMENT
set modes [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

proc judge {label database} {
    global modes eco_corners work_dir report_dir
    set verdicts [dict create]
    foreach {mode sdc} $modes {
        foreach corner $eco_corners {
            set name ${label}_${mode}_$corner
            set ::env(VT_JUDGE) "$mode $corner"
            set ::env(VT_DB) $database
            set ::env(VT_SPEF) $work_dir/routed.spef
            set ::env(VT_SDC) $sdc
            set ::env(VT_TABLE) $work_dir/$name.txt
            set ::env(VT_POWER) $report_dir/7_eco_vt_power_${label}_$corner.txt
            file delete -force $work_dir/$name.txt
            if {[catch {exec {*}$::env(VT_SESSION) $::env(FLOW_DIR)/vt_recovery.tcl > $work_dir/$name.log 2>@1}]} {
                error "timing of the $label database in $mode mode at $corner failed, see $work_dir/$name.log"
            }
            set verdict [dict create groups {} near {}]
            set channel [open $work_dir/$name.txt]
            while {[gets $channel line] >= 0} {
                switch [lindex $line 0] {
                    group {
                        dict set verdict groups [lindex $line 1] [lrange $line 2 end]
                    }
                    near {
                        dict lappend verdict near [lindex $line 1]
                    }
                    hold_misses - limits - leakage {
                        dict set verdict [lindex $line 0] [lrange $line 1 end]
                    }
                }
            }
            close $channel
            if {![dict size [dict get $verdict groups]]} {
                error "timing of the $label database in $mode mode at $corner found no path group, see $work_dir/$name.log"
            }
            foreach key {hold_misses limits} {
                if {![dict exists $verdict $key]} {
                    error "timing of the $label database in $mode mode at $corner gave no $key, see $work_dir/$name.log"
                }
            }
            if {$mode eq "func" && ![dict exists $verdict leakage]} {
                error "power of the $label database at $corner was not reported, see $work_dir/$name.log"
            }
            dict set verdicts $mode $corner $verdict
            puts [format "VT: %s %s %s setup %s hold %s, %s under the hold margin, slew and capacitance violations %s" \
                $label $mode $corner [worst $verdict 0] [worst $verdict 1] [dict get $verdict hold_misses] \
                [join [dict get $verdict limits] /]]
        }
    }
    return $verdicts
}

# Worst setup (0) or hold (1) over a table's path groups, in ps to 0.1
proc worst {verdict index} {
    set result "-"
    dict for {group slacks} [dict get $verdict groups] {
        set slack [lindex $slacks $index]
        if {$slack ne "-" && ($result eq "-" || $slack < $result)} {
            set result $slack
        }
    }
    return [expr {$result eq "-" ? $result : [format %.1f $result]}]
}

proc slvt_share {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]] $slvt $cells]
}

set before [judge hold $result_dir/7_eco_hold.odb]
set share_before [slvt_share]

# CANDIDATES
# Every SLVT cell with an LVT twin, but those on a clock network and clock
# gates. A cell that no functional path passes through is left as it is,
# because its timing is only seen in shift mode (the scan enable tree). So is
# a cell with an input on a hold path near the margin in either mode at any
# corner, since the LVT input is lighter and that path would get faster.
set hold_nets [dict create]
foreach {mode sdc} $modes {
    foreach corner $eco_corners {
        foreach net [dict get $before $mode $corner near] {
            dict set hold_nets $net 1
        }
    }
}
set near_hold 0
set slvt_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isFiller] && [string match *_ASAP7_75t_SL $name] && ![string match ICG* $name] && ![is_spare $inst]} {
        dict set slvt_cells [$inst getName] $inst
    }
}
set candidates {}
set unconstrained 0
foreach inst_name [lsort [dict keys $slvt_cells]] {
    set inst [dict get $slvt_cells $inst_name]
    set master [$inst getMaster]
    set name [$master getName]
    set twin [$db findMaster [regsub {_SL$} $name _L]]
    if {$twin eq "NULL"} {
        continue
    }
    set clock 0
    set constrained 0
    set hold 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            set clock 1
        }
        if {[get_property $pin slack_max] ne "INF"} {
            set constrained 1
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[get_property $pin direction] eq "input" && [llength $net] && [dict exists $hold_nets [get_full_name $net]]} {
            set hold 1
        }
    }
    if {$clock} {
        continue
    }
    if {$hold} {
        incr near_hold
        continue
    }
    if {!$constrained} {
        incr unconstrained
        continue
    }
    lappend candidates [list $inst $master $twin]
}
puts "VT: [llength $candidates] SLVT cells may swap, $unconstrained without a functional path and $near_hold\
    beside a hold path left alone"

# Worst functional setup slack at SS of the paths through a cell
proc slack_through {inst} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Cells that drive or own a pin over its slew or capacitance limit
proc limit_cells {} {
    global work_dir
    report_check_types -max_slew -max_capacitance -violators > $work_dir/limits.txt
    set channel [open $work_dir/limits.txt]
    set cells {}
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        lappend cells [get_name [get_cells -of_objects $pin]]
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend cells [get_name [get_cells -of_objects $driver]]
        }
    }
    close $channel
    return [lsort -unique $cells]
}

# SWAP ROUNDS
# Each round swaps the remaining candidates whose worst path is above its
# threshold, then times the result and swaps back every swapped cell that now
# lies on a path under the floor or at a slew or capacitance violation. A round
# can slow a path through an earlier round's cell, so every round's cells are
# judged again. A cell swapped back stays SLVT for good, so that the rounds
# cannot cycle.
set limits_start [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set swapped [dict create]
set kept [dict create]
set round 0
foreach threshold $vt_thresholds {
    incr round
    set batch {}
    foreach candidate $candidates {
        lassign $candidate inst master twin
        set name [$inst getName]
        if {[dict exists $swapped $name] || [dict exists $kept $name]} {
            continue
        }
        set slack [slack_through $inst]
        if {$slack ne "" && $slack > $threshold} {
            lappend batch $candidate
        }
    }
    foreach candidate $batch {
        lassign $candidate inst master twin
        $inst swapMaster $twin
        dict set swapped [$inst getName] $candidate
    }

    set reverted 0
    for {set pass 1} {1} {incr pass} {
        set back {}
        dict for {name candidate} $swapped {
            set slack [slack_through [lindex $candidate 0]]
            if {$slack ne "" && $slack < $vt_setup_floor} {
                lappend back $name
            }
        }
        if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $limits_start} {
            foreach name [limit_cells] {
                if {[dict exists $swapped $name]} {
                    lappend back $name
                }
            }
        }
        set back [lsort -unique $back]
        if {![llength $back]} {
            break
        }
        if {$pass > $vt_revert_passes} {
            error "round $round still has [llength $back] swapped cells under the floor after $vt_revert_passes passes"
        }
        foreach name $back {
            lassign [dict get $swapped $name] inst master twin
            $inst swapMaster $master
            dict unset swapped $name
            dict set kept $name 1
        }
        incr reverted [llength $back]
    }
    puts [format "VT: round %d above %s ps, %d swapped, %d swapped back, %d LVT in all" $round $threshold \
        [llength $batch] $reverted [dict size $swapped]]
}

# FLOOR
# No swapped cell may stay on a path under the floor, and no path group may
# lose against the hold-repaired database where that puts it under the floor.
foreach name [dict keys $swapped] {
    set slack [slack_through [lindex [dict get $swapped $name] 0]]
    if {$slack ne "" && $slack < $vt_setup_floor} {
        error [format "swapped cell %s lies on a path of %.1f ps at SS, under the floor of %s ps" $name $slack \
            $vt_setup_floor]
    }
}
set limits_end [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$limits_end > $limits_start} {
    error "slew and capacitance violations rose from $limits_start to $limits_end at SS"
}

write_db $result_dir/7_eco.odb
write_def $result_dir/final.def
set share_after [slvt_share]
set after [judge vt $result_dir/7_eco.odb]

# Setup at SS in both modes, hold at every corner in both modes, and the
# limits at every corner, against the hold-repaired database.
set failures {}
foreach {mode sdc} $modes {
    foreach corner $eco_corners {
        set was [dict get $before $mode $corner]
        set now [dict get $after $mode $corner]
        dict for {group slacks} [dict get $now groups] {
            lassign $slacks setup hold
            lassign [dict get $was groups $group] setup_was hold_was
            if {($setup eq "-") != ($setup_was eq "-") || ($hold eq "-") != ($hold_was eq "-")} {
                lappend failures "$mode $group at $corner has paths [list $setup $hold], had [list $setup_was $hold_was]"
                continue
            }
            if {$corner eq "SS" && $setup ne "-" && $setup < min($setup_was - $eco_slack_noise, $vt_setup_floor)} {
                lappend failures [format "%s setup of %s at SS %.1f ps, was %.1f" $mode $group $setup $setup_was]
            }
            if {$hold ne "-" && $hold < min($hold_was, $eco_hold_margin)} {
                lappend failures [format "%s hold of %s at %s %.1f ps, was %.1f" $mode $group $corner $hold $hold_was]
            }
        }
        if {[dict get $now hold_misses] > [dict get $was hold_misses]} {
            lappend failures "$mode hold at $corner: [dict get $now hold_misses] endpoints under $eco_hold_margin ps,\
                were [dict get $was hold_misses]"
        }
        foreach kind {slew capacitance} count [dict get $now limits] count_was [dict get $was limits] {
            if {$count > $count_was} {
                lappend failures "$mode $kind violations at $corner: $count, were $count_was"
            }
        }
    }
}
if {[llength $failures]} {
    error "the swap breaks timing:\n [join $failures "\n "]"
}

# RECORDS
# Leakage in mW, standard cells and all
set channel [open $report_dir/7_eco_vt.txt w]
puts $channel "vt_rounds $round"
puts $channel "vt_setup_floor $vt_setup_floor"
puts $channel "vt_candidates [llength $candidates]"
puts $channel "vt_swapped [dict size $swapped]"
puts $channel "vt_swapped_back [dict size $kept]"
puts $channel [list slvt_share before {*}$share_before after {*}$share_after]
foreach corner $eco_corners {
    set row [list leakage_mW $corner]
    foreach verdicts [list $before $after] label {before after} {
        lassign [dict get $verdicts func $corner leakage] total macros
        lappend row $label cells [format %.4f [expr {1e3 * ($total - $macros)}]] all [format %.4f [expr {1e3 * $total}]]
    }
    puts $channel $row
}
foreach {mode sdc} $modes {
    foreach corner $eco_corners {
        foreach {check index} {setup 0 hold 1} {
            puts $channel [list $check $mode $corner before [worst [dict get $before $mode $corner] $index] \
                after [worst [dict get $after $mode $corner] $index]]
        }
        puts $channel [list limits $mode $corner before {*}[dict get $before $mode $corner limits] \
            after {*}[dict get $after $mode $corner limits]]
    }
}
puts $channel "runtime_s [expr {[clock seconds] - $stage_start}]"
close $channel
file delete $work_dir/routed.spef

set channel [open $report_dir/7_eco_vt.txt]
puts [read $channel]
close $channel
