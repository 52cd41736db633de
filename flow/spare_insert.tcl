# ROWS AND OBSTACLES
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

# Macros with their halo, taps and end caps, and hard blockages are kept out.
# Obstacles are binned by row so that a test looks at its own row only.
set halo [expr {int($macro_halo * $dbu)}]
set obstacles [dict create]
proc add_obstacle {x1 y1 x2 y2} {
    global obstacles row_ys
    foreach y $row_ys {
        if {$y < $y2 && $y + $::row_height > $y1} {
            dict lappend obstacles $y [list $x1 $x2]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        add_obstacle [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } elseif {[$inst isFixed]} {
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# STRAP COLUMNS
# The M5 straps carry a via stack down to the rails at every row, which takes
# the pin access of a cell below it. Islands go into the gaps between the
# straps where a gap holds the widest spare. In the west the extra straps
# leave gaps too narrow for that, and islands there sit under the straps.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
}
set straps [lsort -unique -integer -index 0 $straps]
set gaps {}
set previous_end [$core xMin]
foreach strap $straps {
    lassign $strap low high
    if {$low > $previous_end} {
        lappend gaps [list $previous_end $low]
    }
    set previous_end [expr {max($previous_end, $high)}]
}
lappend gaps [list $previous_end [$core xMax]]

# ISLAND CELLS
# Widest first, so that the flops and the clock gate open the rows.
set island_cells {}
foreach {type master_name count} $spare_types {
    set master [[ord::get_db] findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
        lappend island_cells [list ${type}_$index $master [$master getWidth]]
    }
}
foreach {type master_name pin net_suffix} $spare_ties {
    set master [[ord::get_db] findMaster $master_name]
    lappend island_cells [list $type $master [$master getWidth]]
}
set island_cells [lsort -integer -decreasing -index 2 $island_cells]
set widest [lindex $island_cells 0 2]

# Free pieces of one row inside a window, each a list of start and end.
proc free_pieces {y low high} {
    global rows obstacles
    set pieces {}
    if {![dict exists $rows $y]} {
        return {}
    }
    foreach segment [dict get $rows $y] {
        lassign $segment x1 x2
        set x1 [expr {max($x1, $low)}]
        set x2 [expr {min($x2, $high)}]
        if {$x2 > $x1} {
            lappend pieces [list $x1 $x2 [lindex $segment 0]]
        }
    }
    set blocked [expr {[dict exists $obstacles $y] ? [lsort -integer -index 0 [dict get $obstacles $y]] : {}}]
    foreach obstacle $blocked {
        lassign $obstacle o1 o2
        set next {}
        foreach piece $pieces {
            lassign $piece p1 p2 origin
            if {$o2 <= $p1 || $o1 >= $p2} {
                lappend next $piece
                continue
            }
            if {$o1 > $p1} { lappend next [list $p1 $o1 $origin] }
            if {$o2 < $p2} { lappend next [list $o2 $p2 $origin] }
        }
        set pieces $next
    }
    return $pieces
}

# Packs the island into the window from a start row upwards, first fit, on
# the site grid. Returns the cells' places or an empty list.
proc pack_island {low high start_index} {
    global island_cells row_ys site_width
    set places {}
    set left $island_cells
    set index $start_index
    while {[llength $left] > 0} {
        if {$index >= [llength $row_ys] || $index - $start_index > 12} {
            return {}
        }
        set y [lindex $row_ys $index]
        set unplaced {}
        set cursors {}
        foreach piece [free_pieces $y $low $high] {
            lassign $piece p1 p2 origin
            set start [expr {$origin + (($p1 - $origin + $site_width - 1) / $site_width) * $site_width}]
            lappend cursors [list $start $p2]
        }
        foreach cell $left {
            lassign $cell name master width
            set done 0
            set slot 0
            foreach cursor $cursors {
                lassign $cursor x end
                if {$x + $width <= $end} {
                    lappend places [list $name $master $x $y]
                    lset cursors $slot 0 [expr {$x + $width}]
                    set done 1
                    break
                }
                incr slot
            }
            if {!$done} {
                lappend unplaced $cell
            }
        }
        set left $unplaced
        incr index
    }
    return $places
}

proc island_centre {places} {
    global row_height
    set x1 inf
    set x2 -inf
    set y1 inf
    set y2 -inf
    foreach place $places {
        lassign $place name master x y
        set x1 [expr {min($x1, $x)}]
        set x2 [expr {max($x2, $x + [$master getWidth])}]
        set y1 [expr {min($y1, $y)}]
        set y2 [expr {max($y2, $y + $row_height)}]
    }
    return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# Finds the island nearest a target point: the strap gaps nearest it first,
# then a plain window there when no gap takes the island.
proc find_island {x y} {
    global gaps widest row_ys row_height site_width dbu
    set start [lsearch -sorted -integer -bisect $row_ys [expr {int($y)}]]
    set start [expr {max(0, $start - 3)}]
    set windows {}
    foreach gap $gaps {
        lassign $gap low high
        if {$high - $low < $widest + 2 * $site_width} continue
        set distance [expr {abs(($low + $high) / 2.0 - $x)}]
        if {$distance < 8.0 * $dbu} {
            lappend windows [list $distance [expr {$low + $site_width}] [expr {$high - $site_width}]]
        }
    }
    set windows [lsort -real -index 0 $windows]
    lappend windows [list 0 [expr {int($x - 2.5 * $dbu)}] [expr {int($x + 2.5 * $dbu)}]]
    set best {}
    set best_cost inf
    foreach window $windows {
        lassign $window distance low high
        foreach offset {0 -2 2 -4 4 -6 6 -9 9 -12 12 -16 16 -20 20 -26 26} {
            set index [expr {$start + $offset}]
            if {$index < 0 || $index >= [llength $row_ys]} continue
            set places [pack_island $low $high $index]
            if {$places eq {}} continue
            lassign [island_centre $places] cx cy
            set cost [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$cost < $best_cost} {
                set best $places
                set best_cost $cost
            }
            break
        }
        if {$best ne {} && $best_cost < 3.0 * $dbu} break
    }
    return $best
}

# PLACING AND TYING
set islands {}
proc make_island {places} {
    global block islands spare_prefix spare_ties rows
    set island [format "%si%03d" $spare_prefix [llength $islands]]
    set nets [dict create]
    foreach {type master_name pin suffix} $spare_ties {
        set net [odb::dbNet_create $block ${island}_$suffix]
        $net setSigType SIGNAL
        dict set nets $suffix $net
    }
    foreach place $places {
        lassign $place name master x y
        set inst [odb::dbInst_create $block $master ${island}_$name]
        set orient [lindex [dict get $rows $y] 0 2]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        add_obstacle $x $y [expr {$x + [$master getWidth]}] [expr {$y + $::row_height}]
        set tie ""
        foreach {type master_name pin suffix} $spare_ties {
            if {$name eq $type} {
                [$inst findITerm $pin] connect [dict get $nets $suffix]
                set tie $type
            }
        }
        if {$tie eq ""} {
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    [$inst findITerm [$mterm getName]] connect [dict get $nets lo]
                }
            }
        }
        if {$tie ne "" || ![regexp {^(sdfh|icg)_} $name]} {
            $inst setDoNotTouch 1
        }
    }
    lassign [island_centre $places] cx cy
    lappend islands [list $island $cx $cy]
}

# LATTICE
# The lattice's columns fall on the middles of the strap gaps, which repeat
# every half strap pitch, so that an island sits on its lattice point.
# The first row and column lie a little inside the core, so that the diamonds
# also cover the core's edges.
set step [expr {$spare_lattice * $dbu}]
set half_pitch [expr {$m5_pitch * $dbu / 2.0}]
set origin [$core xMin]
foreach gap $gaps {
    lassign $gap low high
    if {$high - $low >= $widest + 2 * $site_width} {
        set origin [expr {($low + $high) / 2.0}]
        break
    }
}
set origin [expr {$origin - $half_pitch * floor(($origin - [$core xMin]) / $half_pitch)}]
set lattice_row 0
for {set y [expr {[$core yMin] + $dbu}]} {$y < [$core yMax]} {set y [expr {$y + $step}]} {
    set first [expr {$origin + ($lattice_row % 2) * $step}]
    set first [expr {$first - 2 * $step * floor(($first - [$core xMin]) / (2 * $step))}]
    for {set x $first} {$x < [$core xMax]} {set x [expr {$x + 2 * $step}]} {
        set places [find_island $x $y]
        if {$places ne {}} {
            make_island $places
        }
    }
    incr lattice_row
}
set lattice_islands [llength $islands]

# COVER
# Every row site that a cell could take must lie within the cover of an
# island. Sites left out get an island of their own, nearest first.
set cover [expr {$spare_cover * $dbu}]
set sample [expr {int($spare_sample * $dbu)}]
set uncovered {}
foreach y $row_ys {
    foreach piece [free_pieces $y [$core xMin] [$core xMax]] {
        lassign $piece p1 p2
        for {set x $p1} {$x < $p2} {incr x $sample} {
            set near 0
            foreach island $islands {
                lassign $island name cx cy
                if {abs($x - $cx) + abs($y - $cy) <= $cover} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend uncovered [list $x $y]
            }
        }
    }
}
set samples_uncovered [llength $uncovered]
# An added island aims at the middle of the uncovered sites near the first
# one, and at that site itself if it would then miss it.
while {[llength $uncovered] > 0} {
    lassign [lindex $uncovered 0] x y
    set sum_x 0.0
    set sum_y 0.0
    set near 0
    foreach point $uncovered {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) <= $cover} {
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
            incr near
        }
    }
    set places [find_island [expr {$sum_x / $near}] [expr {$sum_y / $near}]]
    if {$places ne {}} {
        lassign [island_centre $places] cx cy
    }
    if {$places eq {} || abs($x - $cx) + abs($y - $cy) > $cover} {
        set places [find_island $x $y]
    }
    if {$places eq {}} {
        error "spares: no room for an island near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }
    make_island $places
    lassign [lindex $islands end] name cx cy
    if {abs($x - $cx) + abs($y - $cy) > $cover} {
        error "spares: the island for ([expr {$x / $dbu}], [expr {$y / $dbu}]) um landed too far away"
    }
    set uncovered [lsearch -all -inline -not -exact [lmap point $uncovered {
        lassign $point px py
        expr {abs($px - $cx) + abs($py - $cy) <= $cover ? "" : $point}
    }] ""]
}

# EXTRA CELLS
# An island within the mapping reach of a cell of the listed units, as the
# placer left it, takes the extra cells beside it, nearest first.
set extra_reach [expr {($spare_map_reach + 2.0) * $dbu}]
set unit_cells {}
foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] .] 0] in $spare_extra_units} {
        lassign [$inst getLocation] x y
        lappend unit_cells $x $y
    }
}
proc place_extra {island master name cx cy} {
    global block row_ys site_width dbu rows row_height
    set start [lsearch -sorted -integer -bisect $row_ys [expr {int($cy)}]]
    set best {}
    set best_cost inf
    for {set index [expr {max(0, $start - 12)}]} {$index <= min([llength $row_ys] - 1, $start + 12)} {incr index} {
        set y [lindex $row_ys $index]
        foreach piece [free_pieces $y [expr {int($cx - 4 * $dbu)}] [expr {int($cx + 4 * $dbu)}]] {
            lassign $piece p1 p2 origin
            set x [expr {$origin + (($p1 - $origin + $site_width - 1) / $site_width) * $site_width}]
            if {$x + [$master getWidth] > $p2} continue
            set cost [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$cost < $best_cost} {
                set best [list $x $y]
                set best_cost $cost
            }
        }
    }
    if {$best eq {}} {
        error "spares: no room beside $island for $name"
    }
    lassign $best x y
    set inst [odb::dbInst_create $block $master ${island}_$name]
    $inst setOrient [lindex [dict get $rows $y] 0 2]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    add_obstacle $x $y [expr {$x + [$master getWidth]}] [expr {$y + $row_height}]
    set tie [$block findNet ${island}_lo]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            [$inst findITerm [$mterm getName]] connect $tie
        }
    }
    $inst setDoNotTouch 1
}
set extra_islands 0
foreach island $islands {
    lassign $island name cx cy
    set near 0
    foreach {x y} $unit_cells {
        if {abs($x - $cx) + abs($y - $cy) <= $extra_reach} {
            set near 1
            break
        }
    }
    if {!$near} continue
    incr extra_islands
    foreach {type master_name count} $spare_extra_types {
        set first 0
        foreach {base_type base_master base_count} $spare_types {
            if {$base_type eq $type} {
                set first $base_count
            }
        }
        for {set index 0} {$index < $count} {incr index} {
            place_extra $name [[ord::get_db] findMaster $master_name] ${type}_[expr {$first + $index}] $cx $cy
        }
    }
}

# The tie nets are held once every spare is on them.
foreach island $islands {
    foreach {type master_name pin suffix} $spare_ties {
        [$block findNet [lindex $island 0]_$suffix] setDoNotTouch 1
    }
}

# REPORT
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set channel [open $report_dir/4_place_spares.txt w]
foreach island $islands {
    lassign $island name cx cy
    puts $channel [format "%s %.3f %.3f" $name [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
close $channel
puts [format "Spares: %d islands (%d on the lattice, %d filling %d uncovered sites, %d with extra cells), %d cells, %.1f um2" \
    [llength $islands] $lattice_islands [expr {[llength $islands] - $lattice_islands}] $samples_uncovered \
    $extra_islands $spare_count $spare_area]
