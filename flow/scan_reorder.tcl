# CHAINS AS STITCHED
# The listing of the stitch step gives every chain in order. Names are taken
# word by word, so that escaped brackets stay as the database has them.
set chain_elements [dict create]
set listing [open $report_dir/4_place_scan_chains.txt]
while {[gets $listing line] >= 0} {
    set words [split [string trim $line] " "]
    if {[lindex $words 0] eq "chain" || [llength $words] < 6} continue
    lassign $words chain position name kind domain clock
    dict lappend chain_elements $chain [list $name $kind $domain $clock]
}
close $listing
if {[dict size $chain_elements] != 16} {
    error "scan reorder: the stitch listing gives [dict size $chain_elements] chains"
}

# ELEMENTS
# Each element is {name kind domain clock inst scan_pin leaf x y}. The leaf is
# the net at the clock pin now that the tree is built.
proc scan_element {record} {
    global block dbu
    lassign $record name kind domain clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan reorder: no instance $name"
    }
    set master [[$inst getMaster] getName]
    if {$kind eq "lockup"} {
        set scan_pin [$inst findITerm D]
    } elseif {[string match DFFASRHQN* $master]} {
        set scan_pin [[$block findInst ${name}_scan_mux] findITerm B1]
    } else {
        set scan_pin [$inst findITerm SI]
    }
    set box [$inst getBBox]
    return [list $name $kind $domain $clock $inst $scan_pin [[$inst findITerm CLK] getNet] \
        [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}

proc output_net {element} {
    set inst [lindex $element 4]
    [$inst findITerm [expr {[lindex $element 1] eq "lockup" ? "Q" : "QN"}]] getNet
}

# LEAF LATENCIES
# The arrival at each leaf driver at the fast corner, where hold is tightest.
set leaf_latency [dict create]
proc leaf_latency {element} {
    global leaf_latency
    set leaf [lindex $element 6]
    set key [$leaf getName]
    if {![dict exists $leaf_latency $key]} {
        set latency ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set latency [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" fast [lindex $element 3]]
            }
        }
        dict set leaf_latency $key [expr {$latency eq "" ? 0.0 : $latency}]
    }
    return [dict get $leaf_latency $key]
}

# COST OF A HOP
# A hop into a later leaf than the one that launches costs its skew as hold, so
# every picosecond of it is priced like some wire. A hop into an earlier leaf
# only spends shift-mode setup, of which there is plenty.
set skew_price 2.0 ;# um a ps
proc hop_cost {x1 y1 latency1 x2 y2 latency2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2) + $::skew_price * max(0.0, $latency2 - $latency1)}
}

proc hop_metrics {path} {
    set crossings 0
    set wire 0.0
    set previous ""
    foreach element $path {
        if {$previous ne ""} {
            set wire [expr {$wire + abs([lindex $element 7] - [lindex $previous 7]) + abs([lindex $element 8] - [lindex $previous 8])}]
        }
        set previous $element
    }
    set flops [lsearch -all -inline -index 1 -exact $path flop]
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[lindex $from 6] ne [lindex $to 6]} {
            incr crossings
        }
    }
    return [list $crossings $wire]
}

# GROUP ORDER
# Every group is {x y latency members}. The start and end are fixed, and the
# groups between them are ordered by nearest neighbour, then improved by
# reversing and moving runs of groups while that lowers the total cost.
proc group_cost {from to} {
    hop_cost {*}[lrange $from 0 2] {*}[lrange $to 0 2]
}

# A reversal of path positions first to last is priced from the running sums
# of the hops forward and backward.
proc reverse_runs {start order end} {
    set improved 0
    set count [llength $order]
    set path [concat [list $start] $order [list $end]]
    set sums [hop_sums $path]
    for {set first 1} {$first < $count} {incr first} {
        for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
            lassign $sums forward backward
            set old [expr {[lindex $forward $last+1] - [lindex $forward $first-1]}]
            set new [expr {[group_cost [lindex $path $first-1] [lindex $path $last]] \
                + [group_cost [lindex $path $first] [lindex $path $last+1]] \
                + [lindex $backward $last] - [lindex $backward $first]}]
            if {$new < $old - 1e-6} {
                set path [concat [lrange $path 0 $first-1] [lreverse [lrange $path $first $last]] [lrange $path $last+1 end]]
                set sums [hop_sums $path]
                set improved 1
            }
        }
    }
    return [list [lrange $path 1 end-1] $improved]
}

proc hop_sums {path} {
    set forward {0.0}
    set backward {0.0}
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lappend forward [expr {[lindex $forward end] + [group_cost $from $to]}]
        lappend backward [expr {[lindex $backward end] + [group_cost $to $from]}]
    }
    return [list $forward $backward]
}

# Runs of one to three groups moved to another gap, in their own direction
proc move_runs {start order end} {
    set improved 0
    set count [llength $order]
    for {set length 1} {$length <= 3} {incr length} {
        for {set first 1} {$first + $length - 1 <= $count} {incr first} {
            set path [concat [list $start] $order [list $end]]
            set last [expr {$first + $length - 1}]
            set run_first [lindex $path $first]
            set run_last [lindex $path $last]
            set saved [expr {[group_cost [lindex $path $first-1] $run_first] \
                + [group_cost $run_last [lindex $path $last+1]] \
                - [group_cost [lindex $path $first-1] [lindex $path $last+1]]}]
            for {set gap 0} {$gap <= $count} {incr gap} {
                if {$gap >= $first - 1 && $gap <= $last} continue
                set added [expr {[group_cost [lindex $path $gap] $run_first] \
                    + [group_cost $run_last [lindex $path $gap+1]] \
                    - [group_cost [lindex $path $gap] [lindex $path $gap+1]]}]
                if {$added < $saved - 1e-6} {
                    set run [lrange $order $first-1 $last-1]
                    set rest [lreplace $order $first-1 $last-1]
                    set at [expr {$gap < $first ? $gap : $gap - $length}]
                    set order [linsert $rest $at {*}$run]
                    set improved 1
                    break
                }
            }
        }
    }
    return [list $order $improved]
}

proc order_groups {start groups end} {
    set order {}
    set here $start
    set left $groups
    while {[llength $left] > 0} {
        set best 0
        set best_cost ""
        for {set index 0} {$index < [llength $left]} {incr index} {
            set cost [group_cost $here [lindex $left $index]]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        set here [lindex $left $best]
        lappend order $here
        set left [lreplace $left $best $best]
    }

    for {set pass 0} {$pass < 50} {incr pass} {
        lassign [reverse_runs $start $order $end] order reversed
        lassign [move_runs $start $order $end] order moved
        if {!$reversed && !$moved} break
    }
    return $order
}

# Members of a group from the flop nearest the point before it, each next the
# nearest of those left.
proc sweep {members x y} {
    set path {}
    while {[llength $members] > 0} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $members]} {incr index} {
            set member [lindex $members $index]
            set distance [expr {abs([lindex $member 7] - $x) + abs([lindex $member 8] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set member [lindex $members $best]
        lappend path $member
        lassign [lrange $member 7 8] x y
        set members [lreplace $members $best $best]
    }
    return $path
}

# SYNCHRONIZER FIRST STAGES
# A first stage must be followed by a plain scan flop. The nearest plain flop
# after it is pulled in behind it, never past the fixed end of the segment.
proc first_stage {element} {
    string match *stage1_q* [lindex $element 0]
}
proc plain_scan {element} {
    expr {[lindex $element 1] eq "flop" && [string match SDF* [[[lindex $element 4] getMaster] getName]]}
}
proc guard_first_stages {path} {
    set last [expr {[llength $path] - 1}]
    for {set index 0} {$index < $last} {incr index} {
        if {![first_stage [lindex $path $index]] || [plain_scan [lindex $path $index+1]]} continue
        if {$index + 1 == $last} {
            return ""
        }
        for {set next [expr {$index + 2}]} {$next < $last} {incr next} {
            if {[plain_scan [lindex $path $next]]} break
        }
        if {$next == $last} {
            return ""
        }
        set element [lindex $path $next]
        set path [linsert [lreplace $path $next $next] $index+1 $element]
    }
    return $path
}

# SEGMENT ORDER
# A segment runs between chain ends and lockup latches. Its first and last flop
# stay, so the scan pins, the latches and their clocks keep their neighbours,
# and the flops between are grouped by leaf. The leaves of the two fixed flops
# take the first and the last place.
proc reorder_segment {segment} {
    if {[llength $segment] <= 3} {
        return $segment
    }
    set head [lindex $segment 0]
    set tail [lindex $segment end]
    set members [dict create]
    foreach element [lrange $segment 1 end-1] {
        dict lappend members [[lindex $element 6] getName] $element
    }
    set head_leaf [[lindex $head 6] getName]
    set tail_leaf [[lindex $tail 6] getName]
    set first_group {}
    set last_group {}
    set groups {}
    dict for {leaf elements} $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach element $elements {
            set sum_x [expr {$sum_x + [lindex $element 7]}]
            set sum_y [expr {$sum_y + [lindex $element 8]}]
        }
        set group [list [expr {$sum_x / [llength $elements]}] [expr {$sum_y / [llength $elements]}] \
            [leaf_latency [lindex $elements 0]] $elements]
        if {$leaf eq $head_leaf} {
            set first_group $group
        } elseif {$leaf eq $tail_leaf} {
            set last_group $group
        } else {
            lappend groups $group
        }
    }

    set start [list {*}[lrange $head 7 8] [leaf_latency $head]]
    set end [list {*}[lrange $tail 7 8] [leaf_latency $tail]]
    if {$first_group ne ""} {
        set start $first_group
    }
    if {$last_group ne ""} {
        set end $last_group
    }
    set order [order_groups $start $groups $end]
    if {$first_group ne ""} {
        set order [linsert $order 0 $first_group]
    }
    if {$last_group ne ""} {
        lappend order $last_group
    }

    set path [list $head]
    foreach group $order {
        set previous [lindex $path end]
        lappend path {*}[sweep [lindex $group 3] [lindex $previous 7] [lindex $previous 8]]
    }
    lappend path $tail
    set path [guard_first_stages $path]
    if {$path eq ""} {
        puts "Scan reorder: a synchronizer stage has no plain flop to follow it, segment of [lindex $head 0] kept"
        return $segment
    }

    # The new order is kept only if it crosses fewer leaves, or as few on less wire.
    lassign [hop_metrics $segment] old_crossings old_wire
    lassign [hop_metrics $path] new_crossings new_wire
    if {$new_crossings > $old_crossings || ($new_crossings == $old_crossings && $new_wire > $old_wire)} {
        return $segment
    }
    return $path
}

# REORDER
set chains {}
set before_crossings 0
set before_wire 0.0
set after_crossings 0
set after_wire 0.0
dict for {chain records} $chain_elements {
    set elements [lmap record $records { scan_element $record }]
    lassign [hop_metrics $elements] crossings wire
    incr before_crossings $crossings
    set before_wire [expr {$before_wire + $wire}]

    set path {}
    set segment {}
    foreach element $elements {
        if {[lindex $element 1] eq "lockup"} {
            lappend path {*}[reorder_segment $segment] $element
            set segment {}
        } else {
            lappend segment $element
        }
    }
    lappend path {*}[reorder_segment $segment]
    if {[lsort [lmap element $path { lindex $element 0 }]] ne [lsort [lmap element $elements { lindex $element 0 }]]} {
        error "scan reorder: chain $chain lost or gained elements"
    }
    lassign [hop_metrics $path] crossings wire
    incr after_crossings $crossings
    set after_wire [expr {$after_wire + $wire}]
    lappend chains $chain $path
}

# STITCHING
# Each scan input moves to the output of its new predecessor, directly. Buffers
# that fed only a scan input are left without loads and are removed, so that
# no hop keeps an inverter pair or a buffer from the placement's repair.
set moved {}
foreach {chain path} $chains {
    foreach previous [lrange $path 0 end-1] element [lrange $path 1 end] {
        set scan_pin [lindex $element 5]
        set net [output_net $previous]
        set old [$scan_pin getNet]
        if {$old eq $net} continue
        $scan_pin disconnect
        lappend moved [list $scan_pin $net $old]
    }
}
foreach move $moved {
    lassign $move scan_pin net
    $scan_pin connect $net
}

set removed 0
foreach net [lsort -unique [lmap move $moved { lindex $move 2 }]] {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}

# LISTING
# The same format as the stitch step's, in the new order.
set listing [open $report_dir/5_cts_scan_chains.txt w]
foreach {chain path} $chains {
    puts $listing "chain $chain length [llength [lsearch -all -index 1 -exact $path flop]]"
    set position 0
    foreach element $path {
        puts $listing [join [list $chain [incr position] {*}[lrange $element 0 3]]]
    }
}
close $listing

puts [format "Scan reorder: leaf crossings %d -> %d, chain wire %.0f -> %.0f um (flop to flop), %d scan inputs moved, %d buffers removed" \
    $before_crossings $after_crossings $before_wire $after_wire [llength $moved] $removed]
