source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

# A changed net runs 40 um at most from its spare.
source $::env(FLOW_DIR)/metal_eco_settings.tcl
set step $::env(METAL_ECO_STEP)
set stage_start [clock seconds]
set record_file $report_dir/metal_eco_$step.txt
file delete $record_file

proc read_lines {name} {
    set channel [open $name]
    set lines {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend lines $line
        }
    }
    close $channel
    return $lines
}

proc read_design {def} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def
}

# Each step keeps its facts one a line, as name and values.
proc record {name args} {
    global record_file
    set channel [open $record_file a]
    puts $channel [join [concat $name $args]]
    close $channel
    puts "metal ECO: $name [join $args]"
}

# Shapes of a wire or a special wire as one sorted list, vias by name and box
proc shape_list {net} {
    set shapes {}
    if {[$net getWire] ne "NULL"} {
        set walker [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $walker begin [$net getWire]
        while {[$walker next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set name [$via getName]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach special [$net getSWires] {
        foreach sbox [$special getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set name [$via getName]
            } else {
                set name [[$sbox getTechLayer] getName]
            }
            lappend shapes [list $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return [lsort $shapes]
}

# A held net becomes special, each shape of its wire a special box in the same
# place, so that the router treats it as a fixed obstruction and neither
# reroutes nor pushes it.
proc hold_wiring {net} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        return 0
    }
    set before [shape_list $net]
    set special [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set extent [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$box xMin] - [$extent xMin]}] \
                [expr {[$box yMin] - [$extent yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    if {[shape_list $net] ne $before} {
        error "the special wiring of [$net getName] differs from its wire"
    }
    return [llength $before]
}

# Net statements of a DEF's NETS section by name, and the text around them
proc def_nets {def} {
    set channel [open $def]
    fconfigure $channel -buffersize 1048576
    set head ""
    set tail ""
    set nets [dict create]
    set order {}
    set part head
    set name ""
    set statement ""
    while {[gets $channel line] >= 0} {
        switch $part {
            head {
                append head $line \n
                if {[string match "NETS *" $line]} {
                    set part nets
                }
            }
            nets {
                if {$line eq "END NETS"} {
                    set part tail
                    append tail $line \n
                } elseif {$name eq ""} {
                    regexp {^\s*- (\S+)} $line -> name
                    set statement $line\n
                } else {
                    append statement $line \n
                }
                if {$name ne "" && [string index $line end] eq ";"} {
                    dict set nets $name $statement
                    lappend order $name
                    set name ""
                }
            }
            tail {
                append tail $line \n
            }
        }
    }
    close $channel
    return [list $head $nets $order $tail]
}

proc same_file {first second} {
    set channels [list [open $first rb] [open $second rb]]
    set same 1
    while {$same} {
        lassign [lmap channel $channels { read $channel 1048576 }] one two
        set same [expr {$one eq $two}]
        if {$one eq ""} {
            break
        }
    }
    foreach channel $channels {
        close $channel
    }
    return $same
}

switch $step {
    patch {
        # PATCHED DEF
        # The mapped database keeps the base's wiring. The changed nets lose
        # theirs and the rest goes out unchanged.
        read_db $eco_dir/1_map.odb
        set block [ord::get_db_block]
        set changed [read_lines $eco_dir/changed_nets.txt]
        if {![llength $changed]} {
            error "$eco_dir/changed_nets.txt names no net"
        }
        foreach name $changed {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "changed net $name is not in $eco_dir/1_map.odb"
            }
            if {[$net isSpecial]} {
                error "changed net $name is a supply net"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        write_def $eco_dir/2_patched.def

        # DEF carries no dont_touch, so the final database takes it back from here.
        set channel [open $eco_dir/2_dont_touch.txt w]
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch]} {
                puts $channel [list inst [$inst getName]]
            }
        }
        foreach net [$block getNets] {
            if {[$net isDoNotTouch]} {
                puts $channel [list net [$net getName]]
            }
        }
        close $channel
        record nets_rerouted [llength $changed]
    }

    global {
        # SCRATCH DESIGN
        # Routing on the patched design moves neighbours and clock trunks, so
        # the scratch copy holds every untouched net as special wiring.
        read_design $eco_dir/2_patched.def
        set block [ord::get_db_block]
        set changed [read_lines $eco_dir/changed_nets.txt]

        # The libraries and constraints tell the global router which nets are
        # clocks and how critical each is, as in the routing stage.
        define_corners slow fast
        foreach library [corner_libraries SS] {
            read_liberty -corner slow $library
        }
        foreach library [corner_libraries FF] {
            read_liberty -corner fast $library
        }
        read_sdc $::env(SDC_FILE)
        source $platform_dir/setRC.tcl
        set_propagated_clock [all_clocks]

        set held 0
        set shapes 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getName] in $changed} {
                continue
            }
            incr shapes [hold_wiring $net]
            incr held
        }
        set routed {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                lappend routed [$net getName]
            }
        }
        if {[lsort $routed] ne [lsort -unique $changed]} {
            error "the scratch design routes [llength $routed] nets, the change lists [llength $changed]"
        }
        puts "metal ECO: $held held nets with $shapes shapes made special in\
            [expr {[clock seconds] - $stage_start}] s"

        # GLOBAL ROUTE
        set route_start [clock seconds]
        set_routing_layers -signal $min_routing_layer-$metal_eco_top_layer -clock $min_clock_layer-$metal_eco_top_layer
        set_global_routing_layer_adjustment $min_routing_layer-$metal_eco_top_layer $global_route_adjustment
        set congestion_report $report_dir/metal_eco_congestion.rpt
        file delete $congestion_report
        global_route -congestion_iterations $global_route_iterations -verbose -congestion_report_file $congestion_report
        if {[file exists $congestion_report]} {
            error "global route of the changed nets overflows, see $congestion_report"
        }

        # Antennas are cured with metal bridges only, since no cell may be added.
        repair_antennas -jumper_only
        record global_route_s [expr {[clock seconds] - $route_start}]
        write_db $eco_dir/3_scratch_global.odb
    }

    detailed {
        # DETAILED ROUTE
        read_db $eco_dir/3_scratch_global.odb
        set block [ord::get_db_block]
        set route_start [clock seconds]
        detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $metal_eco_top_layer \
            -droute_end_iter $detailed_route_iterations -output_drc $report_dir/metal_eco_drc.rpt -verbose 1
        set violations [detailed_route_num_drvs]

        # ANTENNAS
        # Long new nets can break the antenna rules. Bridges and a new detailed
        # route mend them, three rounds at most.
        set antennas [check_antennas -report_file $report_dir/metal_eco_antenna.rpt]
        set rounds 0
        while {$antennas > 0 && $rounds < 3} {
            incr rounds
            repair_antennas -jumper_only
            detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $metal_eco_top_layer \
                -droute_end_iter $detailed_route_iterations -output_drc $report_dir/metal_eco_drc.rpt -verbose 1
            set violations [detailed_route_num_drvs]
            set antennas [check_antennas -report_file $report_dir/metal_eco_antenna.rpt]
        }
        record detailed_route_s [expr {[clock seconds] - $route_start}]
        record router_violations $violations
        record antenna_violations $antennas
        record antenna_rounds $rounds
        write_def $eco_dir/4_scratch_route.def
        if {$violations > 0} {
            error "detailed route of the changed nets left $violations violations, see $report_dir/metal_eco_drc.rpt"
        }
        if {$antennas > 0} {
            error "$antennas antenna violations remain, see $report_dir/metal_eco_antenna.rpt"
        }
    }

    splice {
        # SPLICE
        # The changed nets' statements in the scratch DEF replace those of the
        # patched DEF, whose connections they must repeat.
        set changed [read_lines $eco_dir/changed_nets.txt]
        lassign [def_nets $eco_dir/4_scratch_route.def] - scratch - -
        set routed [dict create]
        foreach name $changed {
            if {![dict exists $scratch $name]} {
                error "changed net $name is not in the scratch DEF"
            }
            dict set routed $name [dict get $scratch $name]
        }
        unset scratch
        lassign [def_nets $eco_dir/2_patched.def] head nets order tail
        set channel [open $eco_dir/5_spliced.def w]
        fconfigure $channel -buffersize 1048576
        puts -nonewline $channel $head
        foreach name $order {
            set statement [dict get $nets $name]
            if {[dict exists $routed $name]} {
                set new [dict get $routed $name]
                set connections [string trimright [lindex [split $new \n] 0] " ;"]
                if {$connections ne [string trimright [lindex [split $statement \n] 0] " ;"]} {
                    error "the scratch route of $name has other connections than the patched DEF"
                }
                set statement $new
            }
            puts -nonewline $channel $statement
        }
        puts -nonewline $channel $tail
        close $channel
        unset nets
        set missing {}
        foreach name [dict keys $routed] {
            if {$name ni $order} {
                lappend missing $name
            }
        }
        if {[llength $missing]} {
            error "the patched DEF lacks the routed nets [join $missing {, }]"
        }

        # FINAL DATABASE
        read_design $eco_dir/5_spliced.def
        set block [ord::get_db_block]
        foreach entry [read_lines $eco_dir/2_dont_touch.txt] {
            lassign $entry kind name
            set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
            if {$object eq "NULL"} {
                error "no $kind $name for dont_touch in the final design"
            }
            $object setDoNotTouch 1
        }
        write_db $eco_dir/final.odb
        write_def $eco_dir/final.def

        # The design read back writes the spliced text again, so no shape of
        # the splice was dropped or changed on reading.
        if {![same_file $eco_dir/5_spliced.def $eco_dir/final.def]} {
            error "the final DEF differs from the spliced DEF it was read from"
        }
        file delete $eco_dir/5_spliced.def

        # ROUTED CHANGE
        set unrouted 0
        set longest ""
        set longest_length -1
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
            set wire [$net getWire]
            if {$pins >= 2 && $wire eq "NULL"} {
                incr unrouted
                if {[$net getName] in $changed} {
                    error "changed net [$net getName] has no wiring"
                }
            }
            if {[$net getName] in $changed && $wire ne "NULL" && [$wire getLength] > $longest_length} {
                set longest [$net getName]
                set longest_length [$wire getLength]
            }
        }
        record unrouted_nets $unrouted

        # A spare is in use once one of its pins leaves its island's tie nets.
        foreach inst [$block getInsts] {
            if {![regexp {^spare_(i\d{3})_([a-z0-9]+)_\d+$} [$inst getName] -> island type]} {
                continue
            }
            set ties [list spare_${island}_lo spare_${island}_hi]
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $ties} {
                    record spare_used $island $type [$inst getName]
                    break
                }
            }
        }
        record longest_new_net $longest [format %.3f [expr {double($longest_length) / [$block getDefUnits]}]]
        record splice_s [expr {[clock seconds] - $stage_start}]
    }

    default {
        error "unknown METAL_ECO_STEP $step"
    }
}
