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
    if {![string match ICG* [[$inst getMaster] getName]]} continue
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
# flops only.
set domain_order {fe_clk core_clk}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {![string match SDFH* $master]} {
        error "scan stitch: [$inst getName] ($master) is not a rising-edge flop"
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ni $domain_order} {
        error "scan stitch: [$inst getName] is clocked from $domain"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}] $domain]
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

# A chain must not end on the first stage of a synchronizer, and no lockup latch
# may follow one, since in functional mode that stage would then drive more than
# the second stage. The nearest other flop is moved to the end instead.
set first_stage *stage1_q*
proc settle_end {segment} {
    set last [expr {[llength $segment] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $::first_stage [[lindex $segment $index 0] getName]]} break
    }
    if {$index < 0} {
        error "scan stitch: a chain segment holds synchronizer first stages only"
    }
    if {$index < $last} {
        set flop [lindex $segment $index]
        set segment [lreplace $segment $index $index]
        lappend segment $flop
    }
    return $segment
}

# The flop after a lockup latch must be on core_clk itself and not on a clock
# generated from it, since the functional constraints bound paths from fe_clk
# to core_clk only.
proc move_to_front {segment clock} {
    for {set index 0} {$index < [llength $segment]} {incr index} {
        set pin [get_pins "[[lindex $segment $index 0] getName]/CLK"]
        if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
            return [linsert [lreplace $segment $index $index] 0 [lindex $segment $index]]
        }
    }
    error "scan stitch: no flop of a chain segment is on $clock"
}

# Flops of the front-end clock come first in their chain, so that a chain
# passes between the two trees at most once.
set flops [lsort -real -index 1 $flops]
set base [expr {[llength $flops] / $chain_count}]
set longer [expr {[llength $flops] % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $longer)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set path [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band up] \
        [snake [lrange $strip $half end] $band down]]
    set segments {}
    foreach domain $domain_order {
        set segment [lsearch -all -inline -index 3 -exact $path $domain]
        if {[llength $segment] > 0} {
            if {[llength $segments] > 0} {
                set segment [move_to_front $segment $domain]
            }
            lappend segments [settle_end $segment]
        }
    }
    lappend chains $segments
}

# STITCHING
# The lockup latch takes the clock of the flop before it and holds that flop's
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
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            lappend lockups [$latch getName]
            lappend elements [list [$latch getName] lockup $domain]
        }
        foreach flop $segment {
            lassign $flop inst x y domain
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $net
            set net [[$inst findITerm QN] getNet]
            lappend elements [list [$inst getName] flop $domain]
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
# flush with that edge, channels included.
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
        place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary -placed_status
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
