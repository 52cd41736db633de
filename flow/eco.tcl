set ::clock_tree_built 1
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
set work_dir $result_dir/eco
file mkdir $report_dir $work_dir
set stage_start [clock seconds]

# LIBRARIES
# This session sizes the repair with every sign-off corner loaded. Its
# verdicts come from sessions of one corner each (see judge below), because
# with several corners loaded a generated clock's latency mixes them.
define_corners {*}$eco_corners
foreach corner $eco_corners {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}

# DESIGN
read_db $result_dir/6_route.odb
set block [ord::get_db_block]
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/extract.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc endpoint_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports $name]
    }
    return $pin
}

proc worst_slack {pin delay corner} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# JUDGEMENT
# Each mode and corner is timed in a session of its own on the round's
# database and extracted wires, as sign-off times them. Every session also
# reports the slacks of the watched endpoints, those that missed hold in either
# mode. A session that ran before an endpoint joined the list runs again, so
# that each endpoint has its slacks in both modes at every corner.
set modes [list shift $::env(SDC_FILE) func $::env(FUNC_SDC_FILE)]
set watched {}
set missed [dict create]

proc judge {round database spef} {
    global modes eco_corners work_dir watched missed eco_hold_margin
    set verdicts [dict create]
    set seen [dict create]
    while {1} {
        set pending {}
        foreach {mode sdc} $modes {
            foreach corner $eco_corners {
                if {![dict exists $seen $mode $corner] || [dict get $seen $mode $corner] ne $watched} {
                    lappend pending $mode $sdc $corner
                }
            }
        }
        if {![llength $pending]} {
            break
        }
        foreach {mode sdc corner} $pending {
            set name ${round}_${mode}_$corner
            set channel [open $work_dir/$name.watch w]
            puts $channel [join $watched \n]
            close $channel
            dict set seen $mode $corner $watched
            set ::env(ECO_JUDGE) "$mode $corner"
            set ::env(ECO_DB) $database
            set ::env(ECO_SPEF) $spef
            set ::env(ECO_SDC) $sdc
            set ::env(ECO_WATCH) $work_dir/$name.watch
            set ::env(ECO_TABLE) $work_dir/$name.txt
            if {[catch {exec {*}$::env(ECO_SESSION) $::env(FLOW_DIR)/eco_report.tcl > $work_dir/$name.log 2>@1}]} {
                error "timing of round $round in $mode mode at $corner failed, see $work_dir/$name.log"
            }
            set channel [open $work_dir/$name.txt]
            set verdict [dict create groups {} misses {} watch {}]
            while {[gets $channel line] >= 0} {
                switch [lindex $line 0] {
                    group {
                        dict set verdict groups [lindex $line 1] [lrange $line 2 end]
                    }
                    miss {
                        dict set verdict misses [lindex $line 1] [lindex $line 2]
                    }
                    watch {
                        dict set verdict watch [lindex $line 1] [lrange $line 2 end]
                    }
                }
            }
            close $channel
            dict set verdicts $mode $corner $verdict
            foreach endpoint [dict keys [dict get $verdict misses]] {
                if {$endpoint ni $watched} {
                    lappend watched $endpoint
                }
                if {![dict exists $missed $endpoint] || $mode ni [dict get $missed $endpoint]} {
                    dict lappend missed $endpoint $mode
                }
            }
            puts [format "ECO: round %d %s %s setup %s hold %s, %d endpoints under %s ps" $round $mode $corner \
                [worst $verdict 0] [worst $verdict 1] [dict size [dict get $verdict misses]] $eco_hold_margin]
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

# Slacks of one endpoint at one corner from a table's watch list: hold,
# setup, max-delay setup. A dash stands for no path.
proc watched_slack {verdicts mode corner endpoint field} {
    set slacks [dict get $verdicts $mode $corner watch]
    if {![dict exists $slacks $endpoint]} {
        return "-"
    }
    return [lindex [dict get $slacks $endpoint] [lsearch {hold setup max_delay} $field]]
}

# Endpoints under the hold margin in either mode, with what each corner lacks
# in the worse mode
proc shortfalls {verdicts} {
    global modes eco_corners eco_hold_margin
    set result [dict create]
    foreach {mode sdc} $modes {
        foreach corner $eco_corners {
            dict for {endpoint slack} [dict get $verdicts $mode $corner misses] {
                set need [expr {$eco_hold_margin - $slack}]
                if {![dict exists $result $endpoint $corner] || [dict get $result $endpoint $corner] < $need} {
                    dict set result $endpoint $corner $need
                }
            }
        }
    }
    return $result
}

# Modes in which an endpoint is under the margin in a round's verdicts
proc short_modes {verdicts endpoint} {
    global modes eco_corners
    set result {}
    foreach {mode sdc} $modes {
        foreach corner $eco_corners {
            if {[dict exists [dict get $verdicts $mode $corner misses] $endpoint] && $mode ni $result} {
                lappend result $mode
            }
        }
    }
    return [join $result ,]
}

# HOLD REPAIR
# What misses hold in either mode at any corner gets delay buffers at its
# endpoint pin. Under the shift constraints one scan clock drives both clock
# trees, and in functional mode the SRAM inputs need about 50 ps of hold,
# which the repair at routing judged on global-route estimates. A round
# inserts the buffers, legalizes, routes the touched nets again, extracts the
# wires and judges every corner and mode afresh, until nothing misses. Within
# a round, the buffers at an endpoint are sized by their effect on
# global-route estimates against the shortfall on extracted wires, so that
# another round mends what the estimate got wrong. This session times the
# shift constraints, whose scan clock reaches every endpoint, and a buffer adds
# the same data delay in either mode. A buffer is taken only while the
# endpoint keeps a positive functional setup slack at SS, in its clock group
# and its max-delay group.
remove_fillers
write_def $work_dir/0.def
extract_wires $work_dir/0.def $work_dir/0.spef

set verdicts [judge 0 $result_dir/6_route.odb $work_dir/0.spef]
set first $verdicts
set round 0
set inserted 0
set buffers [dict create]
set touched [dict create]
set violations ""

# More misses than the limit mean that the balance of the clock trees failed,
# which no buffer at an endpoint mends.
while {[dict size [set short [shortfalls $verdicts]]] > 0} {
    if {[dict size $short] > $eco_hold_endpoints} {
        error "hold misses at [dict size $short] endpoints, more than $eco_hold_endpoints"
    }
    if {$round == $eco_rounds} {
        set names [lmap endpoint [dict keys $short] { string cat $endpoint " ([short_modes $verdicts $endpoint])" }]
        error "hold still misses at [dict size $short] endpoints after $round rounds: [join $names {, }]"
    }
    incr round

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    estimate_parasitics -global_routing

    set conflicts {}
    set rerouted {}
    dict for {endpoint lacking} $short {
        set pin [endpoint_pin $endpoint]
        lappend rerouted [get_full_name [get_nets -of_objects $pin]]
        set headroom ""
        foreach field {setup max_delay} {
            set slack [watched_slack $verdicts func SS $endpoint $field]
            if {$slack ne "-" && ($headroom eq "" || $slack < $headroom)} {
                set headroom $slack
            }
        }
        foreach corner $eco_corners {
            set start($corner) [worst_slack $pin min $corner]
            if {$start($corner) eq "" && [dict exists $lacking $corner]} {
                error "$endpoint has no hold path at $corner under the shift constraints to size its buffers by"
            }
        }
        set setup_start [worst_slack $pin max SS]
        set count 0
        while {1} {
            set gained {}
            set open 0
            dict for {corner need} $lacking {
                set gain [expr {[worst_slack $pin min $corner] - $start($corner)}]
                lappend gained [format "%.1f of %.1f ps at %s" $gain $need $corner]
                if {$gain < $need} {
                    set open 1
                }
            }
            if {!$open} {
                break
            }
            if {[dict exists $buffers $endpoint] && [dict get $buffers $endpoint] >= $eco_hold_buffers} {
                error "$endpoint still misses hold in [short_modes $verdicts $endpoint] mode after\
                    $eco_hold_buffers buffers"
            }
            if {[get_property $pin is_port]} {
                set buffer [insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $eco_hold_buffer \
                    -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted]
            } else {
                set buffer [insert_buffer -load_pins $pin -buffer_cell $eco_hold_buffer \
                    -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted]
            }
            estimate_parasitics -global_routing
            set cost 0
            if {$setup_start ne ""} {
                set cost [expr {$setup_start - [worst_slack $pin max SS]}]
            }
            # A buffer that would use up the functional slack is taken out again.
            if {$headroom ne "" && $cost >= $headroom} {
                remove_buffers [$buffer getName]
                estimate_parasitics -global_routing
                lappend conflicts [format "%s (%s mode; gained %s with %d buffers; functional setup at SS has\
                    %.1f ps, and %d buffers would take %.1f)" $endpoint [short_modes $verdicts $endpoint] \
                    [join $gained ", "] $count $headroom [expr {$count + 1}] $cost]
                break
            }
            incr inserted
            incr count
            dict incr buffers $endpoint
        }
        set needs [lmap {corner need} $lacking { format "%.1f ps at %s" $need $corner }]
        puts [format "ECO: round %d %s (%s) short by %s, %d buffers" $round $endpoint [short_modes $verdicts $endpoint] \
            [join $needs ", "] $count]
    }

    if {[llength $conflicts]} {
        error "hold and functional setup at SS conflict at [llength $conflicts] endpoints:\n\
            [join $conflicts "\n "]"
    }
    detailed_placement
    check_placement -verbose

    # Nets of new and moved cells, and those of the endpoints, lose their wires
    # and are routed again.
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name in the database"
        }
        dict set nets $name $net
        dict set touched $name 1
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_end_iter $detailed_route_iterations -output_drc $report_dir/7_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "ECO: round $round, [dict size $nets] nets routed again, router_violations $violations"

    write_db $work_dir/$round.odb
    write_def $work_dir/$round.def
    extract_wires $work_dir/$round.def $work_dir/$round.spef
    set verdicts [judge $round $work_dir/$round.odb $work_dir/$round.spef]

    # Buffers sized on estimates are checked again on extracted wires.
    foreach endpoint [dict keys $buffers] {
        foreach field {setup max_delay} {
            set slack [watched_slack $verdicts func SS $endpoint $field]
            if {$slack ne "-" && $slack <= 0} {
                error [format "%s has functional %s slack %.1f ps at SS after round %d" $endpoint $field $slack $round]
            }
        }
    }
}

# FUNCTIONAL SETUP
# Rerouting must not take functional setup at SS below where it stood, group
# by group, once a group is within the floor. Above it a picosecond or two is
# rerouting noise (rpt_clk lost 1.4 of 330.7 ps in one run). Hold needs no
# such guard, since the loop ends only with every endpoint at the margin in
# both modes.
dict for {group slacks} [dict get $verdicts func SS groups] {
    set after [lindex $slacks 0]
    set was [lindex [dict get $first func SS groups $group] 0]
    if {$after ne "-" && $was ne "-" && $after < $was - $eco_slack_noise && $after < $eco_setup_floor} {
        error [format "functional setup of %s at SS fell from %.1f to %.1f ps" $group $was $after]
    }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $result_dir/7_eco.odb
write_def $result_dir/final.def
foreach name [glob -nocomplain $work_dir/*.odb $work_dir/*.def $work_dir/*.spef] {
    file delete $name
}

# RECORDS
# The route file goes into the stage summary. The hold table lists every
# endpoint that missed, with its slacks before and after in ps.
if {$violations eq "" && [file exists $report_dir/6_route_summary.txt]} {
    set source [open $report_dir/6_route_summary.txt]
    regexp -line {^router_violations (\d+)} [read $source] -> violations
    close $source
}
set channel [open $report_dir/7_eco_route.txt w]
if {$violations ne ""} {
    puts $channel "router_violations $violations"
}
puts $channel "eco_rounds $round"
puts $channel "eco_hold_margin $eco_hold_margin"
puts $channel "eco_hold_endpoints [dict size $buffers]"
puts $channel "eco_hold_buffers $inserted"
puts $channel "nets_routed_again [dict size $touched]"
foreach {mode sdc} $modes {
    foreach corner $eco_corners {
        puts $channel "eco_misses $mode $corner [dict size [dict get $first $mode $corner misses]]"
        foreach {check index} {setup 0 hold 1} {
            puts $channel "eco_$check $mode $corner [worst [dict get $verdicts $mode $corner] $index]"
        }
    }
}
puts $channel "runtime_s [expr {[clock seconds] - $stage_start}]"
close $channel

# An endpoint has a line for each mode in which it missed, in some round.
set channel [open $report_dir/7_eco_hold.txt w]
set columns {endpoint mode buffers}
foreach corner $eco_corners {
    lappend columns hold_${corner}_before hold_$corner
}
lappend columns func_setup_SS func_max_delay_SS
puts $channel [join $columns \t]
foreach endpoint $watched {
    foreach mode [dict get $missed $endpoint] {
        set row [list $endpoint $mode [expr {[dict exists $buffers $endpoint] ? [dict get $buffers $endpoint] : 0}]]
        foreach corner $eco_corners {
            foreach verdict [list $first $verdicts] {
                set slack [watched_slack $verdict $mode $corner $endpoint hold]
                lappend row [expr {$slack eq "-" ? $slack : [format %.1f $slack]}]
            }
        }
        foreach field {setup max_delay} {
            set slack [watched_slack $verdicts func SS $endpoint $field]
            lappend row [expr {$slack eq "-" ? $slack : [format %.1f $slack]}]
        }
        puts $channel [join $row \t]
    }
}
close $channel
