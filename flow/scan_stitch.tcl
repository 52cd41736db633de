set scan_enable [[$block findBTerm scan_en] getNet]
set freed_nets {}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Each such
# gate gets scan_en instead, or the registers behind it would not shift.
proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set gates_opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL"} {
        if {![tied_low $net]} continue
        lappend freed_nets $net
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates_opened
}

# CLOCK SOURCES
proc clock_source {net} {
    global clock_sources
    if {[dict exists $clock_sources $net]} {
        return [dict get $clock_sources $net]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        } else {
            error "scan stitch: clock net [$net getName] is driven by $master [$inst getName]"
        }
    } else {
        set source ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [$bterm getName]
            }
        }
        if {$source eq ""} {
            error "scan stitch: clock net [$net getName] has no driver"
        }
    }
    dict set clock_sources $net $source
    return $source
}
set clock_sources [dict create]

# SCAN FLOPS
# The lockup latch is open while its clock is low, which suits rising-edge
# flops only. A flop with asynchronous set or reset keeps its cell and takes
# its scan input through the multiplexer that the swap step put before it.
set flops {}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} continue
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        set mux [$block findInst "[$inst getName]_scan_mux"]
        if {$mux eq "NULL"} {
            error "scan stitch: [$inst getName] ($master) has no scan multiplexer"
        }
        set scan_pin [$mux findITerm B1]
    } elseif {[string match SDFH* $master]} {
        set scan_pin [$inst findITerm SI]
    } elseif {[string match SDF* $master]} {
        error "scan stitch: [$inst getName] ($master) is not a rising-edge flop"
    } else {
        continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ni {fe_clk core_clk}} {
        error "scan stitch: [$inst getName] is clocked from $domain"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}] $domain $scan_pin]
}

# ORDER
# The flops are cut into vertical strips of equal count, one chain a strip from
# west to east. A chain runs up the west half of its strip and down the east
# half in bands of alternating direction, so that both its ends lie near the
# south edge. A band of sqrt(3 / density) balances the run along a band against
# the zigzag across it.
set chain_count 16
set free_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / ($dbu * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    }
}
set band [expr {sqrt(3.0 * $free_area / [llength $flops])}]

proc snake {flops band direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed { lindex $entry 2 }]
}

# The scan ports are timed against core_clk in functional mode, so every
# chain begins and ends on a flop of core_clk itself. So does every core_clk
# segment next to a lockup latch, because the functional constraints bound
# paths between fe_clk and core_clk only, and not those into half_clk.
set chain_clock core_clk
set timing_clocks [dict create]
proc timing_clock {flop} {
    global timing_clocks
    set name [[lindex $flop 0] getName]
    if {![dict exists $timing_clocks $name]} {
        set clocks [lmap found [get_property [get_pins $name/CLK] clocks] { get_name $found }]
        dict set timing_clocks $name [lindex [lsort $clocks] 0]
    }
    return [dict get $timing_clocks $name]
}

set first_stage *stage1_q*
proc first_stage {flop} {
    string match $::first_stage [[lindex $flop 0] getName]
}
proc on_chain_clock {flop} {
    expr {[timing_clock $flop] eq $::chain_clock}
}
proc may_end {flop} {
    expr {[on_chain_clock $flop] && ![first_stage $flop]}
}
proc may_end_segment {flop} {
    expr {![first_stage $flop]}
}

# Moves the nearest flop that passes the test to the front or the end.
proc move_to {segment where test} {
    set count [llength $segment]
    for {set step 0} {$step < $count} {incr step} {
        set index [expr {$where eq "front" ? $step : $count - 1 - $step}]
        set flop [lindex $segment $index]
        if {![$test $flop]} continue
        set segment [lreplace $segment $index $index]
        if {$where eq "front"} {
            return [linsert $segment 0 $flop]
        }
        return [lappend segment $flop]
    }
    error "scan stitch: no flop of a chain segment passes $test"
}

# A synchronizer's first stage may drive only its second stage and the next
# scan flop. A scan multiplexer, a lockup latch or scan_out would put another
# load on the crossing, so a plain scan flop is moved in behind it.
proc plain_scan {flop} {
    string match SDF* [[[lindex $flop 0] getMaster] getName]
}
proc guard_first_stages {segment} {
    for {set index 0} {$index < [llength $segment] - 1} {incr index} {
        if {![first_stage [lindex $segment $index]] || [plain_scan [lindex $segment $index+1]]} continue
        for {set next [expr {$index + 2}]} {$next < [llength $segment]} {incr next} {
            if {[plain_scan [lindex $segment $next]]} break
        }
        if {$next == [llength $segment]} {
            error "scan stitch: no plain scan flop left to follow [[lindex $segment $index 0] getName]"
        }
        set flop [lindex $segment $next]
        set segment [linsert [lreplace $segment $next $next] $index+1 $flop]
    }
    return $segment
}

proc distance {from to} {
    expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}

# The fe_clk flops lie together by the FIFO and in u_clocks, and they all go
# to the chain whose strip holds their median, so that one chain passes
# between the trees. The other strips are cut from the core_clk flops alone.
# The fe_clk flops enter that chain's core_clk path as one segment, between
# two lockup latches, where the detour is shortest. The segment may run
# either way, and each side keeps two flops clocked by core_clk itself, so
# that its segment can begin and end on one.
proc chain_ends {segment} {
    set count 0
    foreach flop $segment {
        incr count [may_end $flop]
    }
    return $count
}
proc insert_point {core front_end} {
    set best ""
    foreach segment [list $front_end [lreverse $front_end]] {
        for {set index 2} {$index <= [llength $core] - 2} {incr index} {
            if {[chain_ends [lrange $core 0 $index-1]] < 2 || [chain_ends [lrange $core $index end]] < 2} continue
            set before [lindex $core $index-1]
            set after [lindex $core $index]
            set cost [expr {[distance $before [lindex $segment 0]] + [distance [lindex $segment end] $after] \
                - [distance $before $after]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $segment]
            }
        }
    }
    if {$best eq ""} {
        error "scan stitch: a chain has too few core_clk flops around its fe_clk flops"
    }
    return [lrange $best 1 2]
}

set flops [lsort -real -index 1 $flops]
set base [expr {[llength $flops] / $chain_count}]
set longer [expr {[llength $flops] % $chain_count}]
set core_flops [lsearch -all -inline -index 3 -exact $flops core_clk]
set front_end_flops [lsearch -all -inline -index 3 -exact $flops fe_clk]
set mixed -1
if {[llength $front_end_flops] > 0} {
    set median [lsearch -exact $flops [lindex $front_end_flops [expr {[llength $front_end_flops] / 2}]]]
    set longer_flops [expr {$longer * ($base + 1)}]
    set mixed [expr {$median < $longer_flops ? $median / ($base + 1) : $longer + ($median - $longer_flops) / $base}]
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $longer)}]
    set strip {}
    if {$chain == $mixed} {
        set strip $front_end_flops
    }
    set count [expr {$length - [llength $strip]}]
    set strip [lsort -real -index 1 [concat $strip [lrange $core_flops $start [expr {$start + $count - 1}]]]]
    incr start $count
    set half [expr {$length / 2}]
    set path [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band up] \
        [snake [lrange $strip $half end] $band down]]
    set core [lsearch -all -inline -index 3 -exact $path core_clk]
    set front_end [lsearch -all -inline -index 3 -exact $path fe_clk]
    if {[llength $front_end] == 0} {
        set segments [list $core]
    } else {
        lassign [insert_point $core $front_end] index front_end
        set segments [list [lrange $core 0 $index-1] $front_end [lrange $core $index end]]
    }

    # Every segment ends where a latch or scan_out may follow, and a core_clk
    # segment also begins on core_clk itself.
    set settled {}
    foreach segment $segments {
        if {[lindex $segment 0 3] eq "core_clk"} {
            set segment [move_to $segment front on_chain_clock]
            set segment [move_to $segment end may_end]
        } else {
            set segment [move_to $segment end may_end_segment]
        }
        set segment [guard_first_stages $segment]
        set head [lindex $segment 0]
        set tail [lindex $segment end]
        if {[first_stage $tail] || ([lindex $head 3] eq "core_clk" && !([on_chain_clock $head] && [may_end $tail]))} {
            error "scan stitch: chain $chain has a segment from [[lindex $head 0] getName] to [[lindex $tail 0] getName]"
        }
        lappend settled $segment
    }
    lappend chains $settled
}

# STITCHING
# A lockup latch takes the clock of the flop before it and holds that flop's
# bit while the clock is high, so a skew of up to half a shift period between
# the trees cannot cost a bit. It adds no stage to the chain.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set listing [open $report_dir/4_place_scan_chains.txt w]
set lockups {}
set chain 0
foreach segments $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set length 0
    set elements {}
    set previous ""
    foreach segment $segments {
        if {$previous ne ""} {
            lassign $previous inst x y domain
            set name scan_lockup_${chain}_[llength [lsearch -all -index 1 $elements lockup]]
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            lappend lockups $name
            lappend elements [list $name lockup $domain [timing_clock $previous]]
        }
        foreach flop $segment {
            lassign $flop inst x y domain scan_pin
            $scan_pin disconnect
            $scan_pin connect $net
            set net [[$inst findITerm QN] getNet]
            lappend elements [list [$inst getName] flop $domain [timing_clock $flop]]
            incr length
        }
        set previous [lindex $segment end]
    }

    # Synthesis drives each scan_out through a buffer from a tie cell. The
    # buffer stays as the port's driver.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set buffer NULL
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
    }
    if {$buffer ne "NULL"} {
        set buffer_input [$buffer findITerm A]
        lappend freed_nets [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        if {$port_net ne "NULL"} {
            lappend freed_nets $port_net
            $scan_out disconnect
        }
        $scan_out connect $net
    }

    puts $listing "chain $chain length $length"
    set position 0
    foreach element $elements {
        puts $listing [join [list $chain [incr position] {*}$element]]
    }
    incr chain
}
close $listing

# UNUSED TIES
foreach net [lsort -unique $freed_nets] {
    set loads 0
    set tie NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# SCAN PINS
# The floorplan placed the scan pins before the chains existed. Each now goes to
# the south edge below its chain's end, off the stretch of the macros that are
# flush with that edge, channels included, unless the pins are frozen.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set closed_from $core_right
set closed_to $core_left
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && abs([$box yMin] - [$core yMin]) < $dbu} {
        set closed_from [expr {min($closed_from, double([$box xMin]) / $dbu - $pin_clearance)}]
        set closed_to [expr {max($closed_to, double([$box xMax]) / $dbu + $pin_clearance)}]
    }
}

set wire 0.0
set chain 0
foreach segments $chains {
    set first [lindex $segments 0 0]
    set last [lindex $segments end end]
    foreach {port flop} [list "scan_in\[$chain\]" $first "scan_out\[$chain\]" $last] {
        set x [lindex $flop 1]
        if {$x > $closed_from && $x < $closed_to} {
            set x [expr {$x - $closed_from < $closed_to - $x ? $closed_from : $closed_to}]
            if {$x < $core_left || $x > $core_right} {
                set x [expr {$x == $closed_from ? $closed_to : $closed_from}]
            }
        }
        if {$frozen_pins eq ""} {
            place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary -placed_status
        }
        set box [[$block findBTerm $port] getBBox]
        set wire [expr {$wire + abs(0.5 * ([$box xMin] + [$box xMax]) / $dbu - [lindex $flop 1]) + [lindex $flop 2]}]
    }
    set path [concat {*}$segments]
    foreach flop [lrange $path 1 end] previous [lrange $path 0 end-1] {
        set wire [expr {$wire + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    }
    incr chain
}

puts [format "Scan: %d flops in %d chains of %d to %d, %d lockup latches (%s), %d clock gates given scan_en, chain wire %.0f um" \
    [llength $flops] $chain_count $base [expr {$base + ($longer > 0)}] [llength $lockups] [join $lockups " "] \
    $gates_opened $wire]
