proc write_checks {stage} {
    # The facts are written one a line and judged by scripts/check_flow.py.
    global block dbu report_dir
    set channel [open $report_dir/${stage}_checks.txt w]

    # CONSTRAINTS
    set setup_file $report_dir/${stage}_check_setup.txt
    check_setup -verbose -unconstrained_endpoints > $setup_file
    set source [open $setup_file]
    set listing 0
    while {[gets $source line] >= 0} {
        if {[regexp {unconstrained endpoint} $line]} {
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            puts $channel "unconstrained_endpoint $name"
        } else {
            set listing 0
        }
    }
    close $source
    foreach clock [all_clocks] {
        foreach object [get_property $clock sources] {
            if {[get_property $object is_port]} {
                puts $channel "clock_port [get_name $clock] [get_full_name $object]"
            }
        }
    }

    # MACROS
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
            && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        lassign [$inst getOrigin] x y
        set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
        set overlaps 0
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                incr overlaps
            }
        }
        set supplies 0
        set open_supplies 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            incr supplies
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr open_supplies
            }
        }
        puts $channel [format "macro %s %s %s inside=%d on_grid=%d overlaps=%d supplies=%d open_supplies=%d" \
            [$inst getName] [$inst getPlacementStatus] [$inst getOrient] $inside $on_grid $overlaps \
            $supplies $open_supplies]
    }

    # SUPPLIES
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                puts $channel "open_supply [$inst getName] [[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net_name {VDD VSS} {
        set error_file $report_dir/${stage}_grid_check_$net_name.txt
        if {[catch {check_power_grid -net $net_name -error_file $error_file} message]} {
            puts $channel "grid $net_name fault [string map {"\n" " "} $message]"
        } else {
            puts $channel "grid $net_name connected"
        }
    }

    # SIGNAL WIRES
    # Once the design is routed, a signal net with two or more pins and no
    # wire is unrouted.
    set routed 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        } else {
            incr routed
        }
    }
    puts $channel "routed_nets $routed"
    foreach name $unrouted {
        puts $channel "unrouted_net $name"
    }
    close $channel
}
