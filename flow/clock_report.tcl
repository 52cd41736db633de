proc clock_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# The clock gate that drives a pin, through tree buffers, or nothing.
proc clock_gate_of {pin} {
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

proc spread {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

# CLOCK REPORT
# Latency is the mean of the early and late arrival at a clock pin, from the
# clock's source, as sign-off counts it. Slew is the worst over the corners.
proc report_clocks {stage} {
    global report_dir
    set lines {}
    set port_registers {}
    set register_means {}
    set inputs [get_ports -quiet {ing_* rpt_*} -filter "direction == input"]
    set outputs [get_ports -quiet {ing_* rpt_*} -filter "direction == output"]
    foreach path [concat \
        [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
        [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {![get_property $pin is_port]} {
                dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
                foreach corner {slow fast} {
                    lappend lines [format "clock_output %s %s %s latency %.1f" $name $corner \
                        [get_full_name $source] [clock_arrival $source $corner $name]]
                }
            }
        }
        set pins [all_registers -clock $name -clock_pins -edge_triggered]
        if {![llength $pins]} continue
        set slew 0.0
        foreach pin $pins {
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        foreach corner {slow fast} {
            set registers {}
            set macros {}
            set ports {}
            foreach pin $pins {
                set latency [clock_arrival $pin $corner $name]
                if {$latency eq ""} continue
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell ref_name] in $::macro_masters} {
                    lappend macros $latency
                } else {
                    lappend registers $latency
                    if {[dict exists $port_registers [get_full_name $cell]]} {
                        lappend ports $latency
                    }
                }
            }
            if {![llength $registers]} {
                lappend lines "clock $name $corner registers 0"
                continue
            }
            lassign [spread $registers] low high mean
            dict set register_means "$name $corner" $mean
            lappend lines [format "clock %s %s registers %d latency %.1f %.1f mean %.1f skew %.1f slew_max %.1f" \
                $name $corner [llength $registers] $low $high $mean [expr {$high - $low}] $slew]
            if {[llength $macros]} {
                lassign [spread $macros] macro_low macro_high
                lappend lines [format "clock_macros %s %s count %d latency %.1f %.1f from_mean %.1f %.1f" \
                    $name $corner [llength $macros] $macro_low $macro_high [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
            }
            if {[llength $ports]} {
                lassign [spread $ports] port_low port_high
                lappend lines [format "clock_ports %s %s registers %d latency %.1f %.1f from_mean %.1f %.1f" \
                    $name $corner [llength $ports] $port_low $port_high [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
            }
        }
    }

    # GATED MACRO PINS
    # Every macro clock pin below a clock gate, with that gate.
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
        if {[get_property $cell ref_name] ni $::macro_masters} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set gate [clock_gate_of $pin]
            if {$gate eq ""} continue
            foreach clock [all_clocks] {
                set name [get_name $clock]
                foreach corner {slow fast} {
                    set latency [clock_arrival $pin $corner $name]
                    if {$latency eq "" || ![dict exists $register_means "$name $corner"]} continue
                    lappend lines [format "clock_gated_macro %s %s %s gate %s latency %.1f from_mean %.1f" \
                        $name $corner [get_full_name $pin] [get_full_name $gate] $latency \
                        [expr {$latency - [dict get $register_means "$name $corner"]}]]
                }
            }
        }
    }

    set channel [open $report_dir/${stage}_clocks.txt w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
    foreach corner {slow fast} {
        report_clock_skew -setup -corner $corner >> $report_dir/${stage}_clocks.txt
        report_clock_skew -hold -corner $corner >> $report_dir/${stage}_clocks.txt
    }
}

proc report_runtime {stage start} {
    set seconds [expr {[clock seconds] - $start}]
    set channel [open $::report_dir/${stage}_summary.txt a]
    puts $channel "runtime_s $seconds"
    close $channel
    puts "runtime_s $seconds"
}
