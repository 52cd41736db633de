source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set handoff_dir $result_dir/handoff
set step $::env(HANDOFF_STEP)
set corner [string toupper $::env(HANDOFF_CORNER)]
set tag [string tolower $corner]

# LIBRARIES
# Each session holds its own corner alone, because with several corners loaded
# the fast model takes the slow clock-to-output delays.
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $result_dir/7_eco.odb

# VIEWS
if {$step eq "views"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/prs_engine.lef
    write_verilog $handoff_dir/prs_engine.v

    set target [open $handoff_dir/technology.txt w]
    puts $target "prs_engine.lef is drawn on the seven-layer ASAP7 technology (M1 to M7), which"
    puts $target "make_tech7.py writes from the nine-layer technology LEF of the ASAP7 platform of"
    puts $target "OpenROAD-flow-scripts. It removes V7, M8, V8, M9, V9 and Pad, and every via and"
    puts $target "rule that names them, and copies all other text unchanged:"
    puts $target ""
    puts $target "    python3 make_tech7.py \$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef tech7.lef"
    close $target
    exit
}

source $platform_dir/setRC.tcl
read_spef $result_dir/7_eco.spef

# TIMING MODEL
# The model is written from the stand-alone constraints of its corner without
# the inputs' driving cell, which would be counted into every arc, since the
# integrating level gives its own.
if {$step eq "model"} {
    set source [open $handoff_dir/prs_engine_func_$tag.sdc]
    set text [read $source]
    close $source

    set model_sdc $handoff_dir/logs/prs_engine_model_$tag.sdc
    set target [open $model_sdc w]
    foreach line [split $text "\n"] {
        if {![string match "set_driving_cell *" $line]} {
            puts $target $line
        }
    }
    close $target
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name prs_engine_$tag -cell_name prs_engine $handoff_dir/prs_engine_$tag.lib

    # Constraints for the model in place of the netlist. The model has no inner
    # pins, so the paragraph of half_clk goes, and the report link gets the
    # multicycle paths below.
    set paragraphs {}
    foreach paragraph [split [string map [list "\n\n" "\f"] [string trim $text]] "\f"] {
        set commands [lsearch -all -inline -not -regexp [split [string map [list "\\\n" " "] $paragraph] "\n"] {^\s*#}]
        if {![string match "*half_clk*" $commands]} {
            lappend paragraphs $paragraph
        }
    }
    set target [open $handoff_dir/prs_engine_instance_$tag.sdc w]
    puts $target [join $paragraphs "\n\n"]
    puts $target {
# REPORT LINK AT THE MODEL
# The report registers run on half_clk, which the model gives as core_clk. The
# divider lets every second core_clk edge through and never two in a row (the
# assertion in u_clocks checks its enable), so a path between core_clk at the
# model and rpt_clk has two core periods for setup and the same edge for hold,
# as half_clk has in the block.
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks rpt_clk]
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks rpt_clk]
set_multicycle_path 2 -setup -end -from [get_clocks rpt_clk] -to [get_clocks core_clk]
set_multicycle_path 1 -hold -end -from [get_clocks rpt_clk] -to [get_clocks core_clk]}
    close $target
    exit
}

# STAND-ALONE CONSTRAINTS
# The block's SDC takes its port budgets from the sign-off helper, which counts
# them from a register whose clock arrival lies nearest the mean of the routed
# tree. The SDC is read here with the helper, and each port's budget is written
# out as a number that gives the same check: the budget plus the reference
# pin's arrival, late or early as the timer takes it, less the reconvergence
# credit of the port's worst path. The integrator's copy then sources nothing.
set sdc_file $::env(HANDOFF_SDC)
set mode [file rootname [file tail $sdc_file]]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set source [open $sdc_file]
set text [read $source]
close $source

# Early and late arrival of a clock's rising edge at a pin, in ps
proc rise_arrival {clock pin} {
    with_output_to_variable report {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]:\n$report"
    }
    return [list $early $late]
}

# Reconvergence credit of the worst path from or to a port, as the report
# prints it, in ps. A port without such a path, such as a scan input whose
# only register is behind a crossing without hold check, gets none.
proc port_credit {command side port} {
    set direction [expr {$command eq "set_input_delay" ? "-from" : "-to"}]
    set delay [expr {$side eq "-max" ? "max" : "min"}]
    with_output_to_variable report {report_checks $direction $port -path_delay $delay -format full_clock -digits 6}
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> credit]} {
        return $credit
    }
    return 0.0
}

set edges {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock gave no reference pin ($words), so the tree is not seen"
    }
    set pin [lindex $words $at+1]
    lassign [rise_arrival $clock $pin] early late
    dict set edges $variable [dict create clock $clock pin [get_full_name $pin] early $early late $late]
    puts [format "%s: %s reaches %s at %.3f to %.3f ps" $variable $clock [get_full_name $pin] $early $late]
}
if {![dict size $edges]} {
    error "$sdc_file calls at_mean_arrival nowhere"
}

# A -max input and a -min output count from the late arrival, the others from
# the early one.
proc resolved {command side budget arrival port} {
    set late [expr {($command eq "set_input_delay") == ($side eq "-max")}]
    set time [dict get $arrival [expr {$late ? "late" : "early"}]]
    set credit [port_credit $command $side $port]
    if {$command eq "set_input_delay"} {
        return [format %.3f [expr {$budget + $time - $credit}]]
    }
    return [format %.3f [expr {$budget - $time - $credit}]]
}

# The stand-alone constraints hold the build's grade. The grade table comes in
# from its file, and the block that reads GRADE from the environment goes, so
# that the file needs neither the project's folders nor its environment.
set output {}
set done {}
set skipping 0
foreach line [split $text "\n"] {
    if {$skipping} {
        set skipping [expr {$line ne "\}"}]
        continue
    }
    if {[regexp {^\s*source\s+/} $line]} {
        continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
        set source [open $included]
        foreach included_line [split [string trimright [read $source]] "\n"] {
            lappend output $included_line
        }
        close $source
        continue
    }
    if {[regexp {^\s*set\s+grade\s+\S+\s*$} $line]} {
        lappend output "set grade $::env(GRADE)"
        continue
    }
    if {[regexp {^if \{\[info exists ::env\(GRADE\)\]\} \{$} $line]} {
        set skipping 1
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        set arrival [dict get $edges $variable]
        lappend output "# Budgets against $clock at [dict get $arrival pin],"
        lappend output [format "# which it reaches %.1f ps early and %.1f ps late at %s (run %s)." \
            [dict get $arrival early] [dict get $arrival late] $corner $::env(RUN)]
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} \
            $line -> indent command variable side budget objects]} {
        set arrival [dict get $edges $variable]
        set ports {}
        foreach port [uplevel #0 [list subst $objects]] {
            dict lappend ports [resolved $command $side [uplevel #0 [list subst $budget]] $arrival $port] \
                [get_full_name $port]
        }
        set head "$indent$command -clock [dict get $arrival clock] $side"
        if {[dict size $ports] == 1} {
            lappend output "$head [lindex [dict keys $ports] 0] $objects"
        } else {
            dict for {time names} $ports {
                set line "$head $time \[get_ports {"
                foreach name [lsort -dictionary $names] {
                    if {[string length $line] + [string length $name] > 100} {
                        lappend output "$line\\"
                        set line "    "
                    }
                    append line "$name "
                }
                lappend output "[string trimright $line]}\]"
            }
        }
        dict incr done $variable
        continue
    }
    if {[string match {*at_mean_arrival*} $line] || [regexp {\{\*\}\$} $line]} {
        error "$sdc_file: no rule to resolve '$line'"
    }
    lappend output $line
}
dict for {variable arrival} $edges {
    if {![dict exists $done $variable]} {
        error "$sdc_file: the budget of $variable is used by no port delay"
    }
}

set target [open $handoff_dir/prs_engine_${mode}_$tag.sdc w]
puts $target [string trimright [join $output "\n"]]
close $target
