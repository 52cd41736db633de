source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set handoff_dir $result_dir/handoff
set side $::env(HANDOFF_SIDE)

# The model may read a port path at most 5 ps better than the block, since an
# optimistic model hides a miss at the top level, which 5 ps of table
# interpolation at the budgets' driver and load cannot. It may read worse by
# the block's clock reconvergence credit and those 5 ps, and no more. The report
# link's paths run from half_clk registers to rpt_clk, both gated from one
# core_clk tree, and the block credits their common tree where the model's
# separate arcs cannot, so the block is timed again without the credit.
set interpolation 5.0 ;# ps

set groups {
    "ingress inputs"  -from {ing_valid ing_last ing_data[*]}
    "ingress outputs" -to   {ing_ready}
    "report inputs"   -from {rpt_ready}
    "report outputs"  -to   {rpt_valid rpt_last rpt_data[*]}
    "scan inputs"     -from {scan_in[*]}
    "scan outputs"    -to   {scan_out[*]}
    "reset inputs"    -from {core_rst_n fe_rst_n}
}

# The reset ports' bound ignores clock latency, and the model's arcs at the
# reset synchronizers carry the block's own clock latency, so the model reads
# them about one insertion delay better. Their row is printed and not judged;
# the integration notes give the block's figure.
set unjudged {"reset inputs"}

# Worst slack of the paths from or to a group's ports, in ps, or "none" where
# the constraints time no such path (the resets have no hold check)
proc worst_slack {direction ports delay} {
    set ends [find_timing_paths $direction [get_ports $ports] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

# Gap of the model's slack to the block's, "none" where neither times the
# path, and an error where only one of them does
proc slack_gap {group kind block model} {
    if {$block eq "none" && $model eq "none"} {
        return none
    }
    if {$block eq "none" || $model eq "none"} {
        error "$group: $kind is timed in one of the block ($block) and the model ($model) only"
    }
    return [expr {$model - $block}]
}

proc figure {value} {
    return [expr {$value eq "none" ? "none" : [format %.1f $value]}]
}

foreach library [corner_libraries SS] {
    read_liberty $library
}

# BLOCK
# The routed database with its parasitics and the block's own constraints,
# as the sign-off timing reads them.
if {$side eq "block"} {
    read_db $result_dir/7_eco.odb
    source $platform_dir/setRC.tcl
    read_spef $result_dir/7_eco.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    set slacks [dict create]
    foreach {group direction ports} $groups {
        dict set slacks $group [list [worst_slack $direction $ports max] [worst_slack $direction $ports min]]
    }
    sta::set_crpr_enabled 0
    set target [open $handoff_dir/logs/compare_block.txt w]
    foreach {group direction ports} $groups {
        puts $target [list $group {*}[dict get $slacks $group] [worst_slack $direction $ports max] \
            [worst_slack $direction $ports min]]
    }
    close $target
    exit
}

# MODEL
# The SS model stands in for the netlist under a top of the same ports.
read_liberty $handoff_dir/prs_engine_ss.lib
set source [open $handoff_dir/prs_engine.v]
set names {}
set declarations {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+)\s*;} $line -> direction width name]} {
        lappend names $name
        lappend declarations "  $direction $width$name;"
    } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $source
set wrapper $handoff_dir/logs/prs_engine_top.v
set target [open $wrapper w]
puts $target "module prs_engine_top ([join $names {, }]);"
puts $target [join $declarations "\n"]
puts $target "  prs_engine u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $target "endmodule"
close $target
read_verilog $wrapper
link_design prs_engine_top

read_sdc $handoff_dir/prs_engine_instance_ss.sdc
set_propagated_clock [all_clocks]

# TABLE
# HANDOFF_BLOCK_TABLE replaces the block's figures, and HANDOFF_TABLE the
# comparison's file, for the check's bad cases.
set source [open [expr {[info exists ::env(HANDOFF_BLOCK_TABLE)] ? $::env(HANDOFF_BLOCK_TABLE) : \
    "$handoff_dir/logs/compare_block.txt"}]]
set block [split [string trim [read $source]] "\n"]
close $source
set rows {}
set failed 0
foreach {group direction ports} $groups {
    set found [lsearch -inline -exact -index 0 $block $group]
    if {$found eq ""} {
        error "the block's slack of $group is missing"
    }
    if {[llength $found] != 5} {
        error "the block's slacks of $group are not five figures: $found"
    }
    lassign $found - block_setup block_hold plain_setup plain_hold
    set model_setup [worst_slack $direction $ports max]
    set model_hold [worst_slack $direction $ports min]
    set setup_gap [slack_gap $group setup $block_setup $model_setup]
    set hold_gap [slack_gap $group hold $block_hold $model_hold]
    set setup_plain_gap [slack_gap $group setup $plain_setup $model_setup]
    set hold_plain_gap [slack_gap $group hold $plain_hold $model_hold]
    set pass 1
    foreach gap [list $setup_gap $hold_gap] plain_gap [list $setup_plain_gap $hold_plain_gap] {
        if {$gap ne "none" && ($gap > $interpolation || $plain_gap < -$interpolation)} {
            set pass 0
        }
    }
    if {$group in $unjudged} {
        set verdict "not judged"
    } elseif {$pass} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr failed
    }
    lappend rows [format "%-16s %9s %9s %9s %7s %9s %9s %9s %7s  %s" $group [figure $block_setup] \
        [figure $plain_setup] [figure $model_setup] [figure $setup_gap] [figure $block_hold] [figure $plain_hold] \
        [figure $model_hold] [figure $hold_gap] $verdict]
}

set table [expr {[info exists ::env(HANDOFF_TABLE)] ? $::env(HANDOFF_TABLE) : "$handoff_dir/model_comparison.txt"}]
set target [open $table w]
puts $target "SS timing model against the routed block, functional mode, run $::env(RUN)"
puts $target "Worst slack in ps of the paths from or to each port group, in the block with and without its clock"
puts $target "reconvergence credit and in the model. The model may read $interpolation ps better than the block, and"
puts $target "$interpolation ps worse than the block without the credit."
puts $target ""
puts $target [format "%-16s %9s %9s %9s %7s %9s %9s %9s %7s" group "setup" "" "" "" "hold" "" "" ""]
puts $target [format "%-16s %9s %9s %9s %7s %9s %9s %9s %7s" "" block "no credit" model gap block "no credit" model \
    gap]
puts $target [join $rows "\n"]
close $target
puts [join $rows "\n"]
if {$failed} {
    error "$failed port groups of the model read more than $interpolation ps better than the block or worse than the block without its credit"
}
