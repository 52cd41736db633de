# METAL-ONLY ECO: MAPPING
# Reads the base's final database and a gate-level change (see the change
# file's head for its statements), maps each new gate onto the nearest free
# spare of its function within the mapping reach, and rewires in the netlist
# only: the spare's inputs leave its island's tie nets for the change's nets.
# No cell is added, removed, moved or resized. Writes the mapped database,
# the list of every net whose pins changed, the chain listing with the new
# flops in their hops, and a report.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir
set report_file $report_dir/metal_eco_map.txt
set listing_file $report_dir/metal_eco_scan_chains.txt
file delete $report_file $listing_file $eco_dir/1_map.odb $eco_dir/changed_nets.txt

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach_dbu [expr {round($spare_map_reach * $dbu)}]

# FUNCTIONS AND SPARES
# Each function of a change takes a spare of its own type first, and else one
# of the stated combinations, whose extra inputs go to the island's tie nets:
# an AOI21 or AOI22 with its B inputs low is a NAND2, an OAI21 or OAI22 with
# its B inputs high a NOR2, and so is an AOI21 or AOI22 with one input of each
# AND high, an AO22 with its B inputs low an AND2, one with an input of each
# pair high an OR2, and an XNOR2 with B low, an XOR2 with B high or an AOI21
# or AOI22 with one AND input high and the other term low an inverter. Pins of
# the change on the left, of the cell on the right.
set functions {
    nand2 {{nand2 {A A B B Y Y} {}} {aoi21 {A A1 B A2 Y Y} {B lo}} {aoi22 {A A1 B A2 Y Y} {B1 lo B2 lo}}}
    nor2 {{nor2 {A A B B Y Y} {}} {oai21 {A A1 B A2 Y Y} {B hi}} {oai22 {A A1 B A2 Y Y} {B1 hi B2 hi}}
          {aoi21 {A A1 B B Y Y} {A2 hi}} {aoi22 {A A1 B B1 Y Y} {A2 hi B2 hi}}}
    and2 {{and2 {A A B B Y Y} {}} {ao22 {A A1 B A2 Y Y} {B1 lo B2 lo}}}
    or2 {{or2 {A A B B Y Y} {}} {ao22 {A A1 B B1 Y Y} {A2 hi B2 hi}}}
    xor2 {{xor2 {A A B B Y Y} {}}}
    xnor2 {{xnor2 {A A B B Y Y} {}}}
    inv {{inv {A A Y Y} {}} {xnor2 {A A Y Y} {B lo}} {xor2 {A A Y Y} {B hi}}
         {aoi21 {A A1 Y Y} {A2 hi B lo}} {aoi22 {A A1 Y Y} {A2 hi B1 lo B2 lo}}}
    buf {{buf {A A Y Y} {}} {hb4 {A A Y Y} {}}}
    hb4 {{hb4 {A A Y Y} {}}}
    aoi21 {{aoi21 {A1 A1 A2 A2 B B Y Y} {}}}
    oai21 {{oai21 {A1 A1 A2 A2 B B Y Y} {}}}
    aoi22 {{aoi22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}}
    oai22 {{oai22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}}
    ao22 {{ao22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}}
    sdfh {{sdfh {D D CLK CLK SE SE SI SI QN QN} {}}}
    icg {{icg {CLK CLK ENA ENA SE SE GCLK GCLK} {}}}
}

# Free spares by type: a spare is free while every pin it has is on its
# island's tie nets or on none.
set free [dict create]
set island_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(i\\d{3})_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> island type]} {
        continue
    }
    set ties [list ${spare_prefix}${island}_lo ${spare_prefix}${island}_hi]
    set used 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $ties} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $type $inst
        dict set island_of [$inst getName] $island
    }
}
if {![dict size $free]} {
    error "metal ECO: the base has no free spare cell named $spare_prefix*"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc find_iterm {reference} {
    global block
    if {![regexp {^(.+)/([^/]+)$} $reference -> name pin]} {
        error "metal ECO: $reference is not INSTANCE/PIN"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal ECO: no instance $name in the base"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "metal ECO: $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $term
}

# THE CHANGE
# A gate may name the island that must hold it, where timing wants a group of
# gates side by side; the reach still applies.
set gates {}
set gate_island [dict create]
set moves {}
set channel [open $::env(ECO_CHANGE_FILE)]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[catch {llength $line} count] || $count == 0} {
        error "metal ECO: line $number of the change is not a list: $line"
    }
    switch [lindex $line 0] {
        gate {
            if {$count != 4 && !($count == 6 && [lindex $line 4] eq "island")} {
                error "metal ECO: line $number: gate NAME FUNCTION {PIN REF ...} ?island iNNN?"
            }
            lassign $line - name function connections - island
            if {$count == 6} {
                dict set gate_island $name $island
            }
            if {![dict exists $functions $function]} {
                error "metal ECO: line $number: no spare serves function $function"
            }
            if {[llength $connections] % 2} {
                error "metal ECO: line $number: pins and references do not pair"
            }
            lappend gates [list $name $function $connections $number]
        }
        move {
            if {$count != 3} {
                error "metal ECO: line $number: move INST/PIN REF"
            }
            lappend moves [lrange $line 1 2]
        }
        default {
            error "metal ECO: line $number: unknown statement [lindex $line 0]"
        }
    }
}
close $channel
if {![llength $gates]} {
    error "metal ECO: the change has no gate"
}

# Every base reference is read before any change, as a net of the base.
set base_nets [dict create]
proc base_net {reference} {
    global base_nets
    if {![dict exists $base_nets $reference]} {
        set term [find_iterm $reference]
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "metal ECO: $reference is on no signal net"
        }
        dict set base_nets $reference $net
    }
    dict get $base_nets $reference
}
set new_nets [dict create]
set drivers [dict create]
foreach gate $gates {
    lassign $gate name function connections
    foreach {pin reference} $connections {
        if {[string match pin:* $reference]} {
            base_net [string range $reference 4 end]
        } elseif {[string match new:* $reference]} {
            dict set new_nets [string range $reference 4 end] 1
            if {$pin in {Y QN GCLK}} {
                set net_name [string range $reference 4 end]
                if {[dict exists $drivers $net_name]} {
                    error "metal ECO: $net_name has two drivers in the change"
                }
                dict set drivers $net_name $name
            }
        } elseif {$reference ne "scan" && ![string match leaf:* $reference]} {
            error "metal ECO: gate $name: unknown reference $reference"
        }
    }
}
foreach move $moves {
    lassign $move reference target
    find_iterm $reference
    if {![string match new:* $target]} {
        error "metal ECO: move $reference: the target must be a net of the change"
    }
}
dict for {net_name -} $new_nets {
    if {![dict exists $drivers $net_name]} {
        error "metal ECO: new net $net_name has no driver in the change"
    }
    if {[$block findNet $net_name] ne "NULL"} {
        error "metal ECO: new net $net_name already exists in the base"
    }
}

# MAPPING
# The points of a gate are its base nets, each reached at its nearest cell
# (a new load taps the net where it runs), the base pins that its output
# reaches, and the spares already taken by the gates that drive its inputs.
# The spare with the smallest largest distance to them takes it, its own type
# before a combination, and only within the reach.
#
# A gate's place is where its neighbours pull it: each base point of it
# counts as its pin's cell, each new net as the place of the gate at its other
# end, settled by repeated averaging. Among the spares within reach of all its
# points, the one nearest to that place takes the gate, so that a tree of new
# gates does not drift from the cells it serves.
set anchors [dict create]
set links [dict create]
foreach gate $gates {
    lassign $gate name function connections
    dict set anchors $name {}
    dict set links $name {}
    foreach {pin reference} $connections {
        if {[string match pin:* $reference]} {
            dict lappend anchors $name [centre [[find_iterm [string range $reference 4 end]] getInst]]
        } elseif {[string match new:* $reference]} {
            set driver [dict get $drivers [string range $reference 4 end]]
            if {$driver ne $name} {
                dict lappend links $name $driver
                dict lappend links $driver $name
            }
            if {$pin in {Y QN GCLK}} {
                foreach move $moves {
                    if {[lindex $move 1] eq $reference} {
                        dict lappend anchors $name [centre [[find_iterm [lindex $move 0]] getInst]]
                    }
                }
            }
        }
    }
}
set gate_places [dict create]
foreach gate $gates {
    dict set gate_places [lindex $gate 0] {0 0}
}
for {set round 0} {$round < 50} {incr round} {
    set next [dict create]
    dict for {name place} $gate_places {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach anchor [dict get $anchors $name] {
            set sum_x [expr {$sum_x + [lindex $anchor 0]}]
            set sum_y [expr {$sum_y + [lindex $anchor 1]}]
            incr count
        }
        if {$round > 0} {
            foreach other [dict get $links $name] {
                set sum_x [expr {$sum_x + [lindex [dict get $gate_places $other] 0]}]
                set sum_y [expr {$sum_y + [lindex [dict get $gate_places $other] 1]}]
                incr count
            }
        }
        dict set next $name [expr {$count ? [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] : $place}]
    }
    set gate_places $next
}

set mapped [dict create]
set changed [dict create]
set report {}
set longest 0
foreach gate $gates {
    lassign $gate name function connections number
    set points {}
    foreach {pin reference} $connections {
        if {[string match pin:* $reference]} {
            set places {}
            foreach term [[base_net [string range $reference 4 end]] getITerms] {
                lappend places [centre [$term getInst]]
            }
            lappend points $places
        } elseif {[string match new:* $reference]} {
            set net_name [string range $reference 4 end]
            set driver [dict get $drivers $net_name]
            if {$driver ne $name && [dict exists $mapped $driver]} {
                lappend points [list [centre [lindex [dict get $mapped $driver] 0]]]
            }
        }
    }
    foreach {pin reference} $connections {
        if {$pin in {Y QN GCLK} && [string match new:* $reference]} {
            foreach move $moves {
                if {[lindex $move 1] eq $reference} {
                    lappend points [list [centre [[find_iterm [lindex $move 0]] getInst]]]
                }
            }
        }
    }
    if {![llength $points] && ![dict exists $gate_island $name]} {
        error "metal ECO: gate $name (line $number) has no placed point to map near"
    }
    set best {}
    set nearest {}
    foreach choice [dict get $functions $function] {
        lassign $choice type pin_map ties
        if {![dict exists $free $type]} {
            continue
        }
        foreach inst [dict get $free $type] {
            if {[dict exists $gate_island $name] && [dict get $island_of [$inst getName]] ne [dict get $gate_island $name]} {
                continue
            }
            set here [centre $inst]
            set far 0
            foreach places $points {
                set near {}
                foreach place $places {
                    set gap [distance $here $place]
                    if {$near eq {} || $gap < $near} {
                        set near $gap
                    }
                }
                set far [expr {max($far, $near)}]
            }
            if {$nearest eq {} || $far < [lindex $nearest 1]} {
                set nearest [list [$inst getName] $far]
            }
            set pull [distance $here [dict get $gate_places $name]]
            if {$far <= $reach_dbu && ($best eq {} || $pull < [lindex $best 5])} {
                set best [list $inst $far $type $pin_map $ties $pull]
            }
        }
        if {$best ne {}} {
            break
        }
    }
    if {$best eq {}} {
        foreach places $points {
            puts "metal ECO: a point of $name: [lmap place $places { lmap value $place { um $value } }]"
        }
        set closest [expr {$nearest eq {} ? "none is free" : "the nearest free, [lindex $nearest 0], lies [um [lindex $nearest 1]] um from the farthest"}]
        set within [expr {[dict exists $gate_island $name] ? " in island [dict get $gate_island $name]" : ""}]
        error "metal ECO: refused gate $name ($function, line $number): no free spare$within within $spare_map_reach um of its [llength $points] points; $closest"
    }
    lassign $best inst far type pin_map ties pull
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
    dict set mapped $name [list $inst $type $pin_map $ties]
    set longest [expr {max($longest, $far)}]
    lappend report [list gate $name $function [$inst getName] $type [dict get $island_of [$inst getName]] [um $far]]
    puts "metal ECO: $name ($function) on [$inst getName], [um $far] um to its farthest point, [um $pull] um from its place"
}

# REWIRING
proc net_of {reference} {
    global block base_nets
    if {[string match pin:* $reference]} {
        return [dict get $base_nets [string range $reference 4 end]]
    }
    set net_name [string range $reference 4 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    return $net
}

proc join_net {term net} {
    global changed
    # dont_touch on the cell or a net refuses the connection (ODB-0373); it is
    # lifted for the one edit and set again.
    set old [$term getNet]
    set held {}
    foreach object [list [$term getInst] $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $term disconnect
        dict set changed [$old getName] 1
    }
    $term connect $net
    dict set changed [$net getName] 1
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# A flop's clock leaf: the clock net of the nearest base flop that matches.
proc leaf_net {pattern spare scanned} {
    global block
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp -- $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend candidates [list $net [distance [centre $spare] [centre $inst]] [$inst getName]]
    }
    if {![llength $candidates]} {
        error "metal ECO: no clocked cell matches $pattern"
    }

    # A scanned flop takes the nearest leaf that still has a hop free for it.
    foreach candidate [lsort -integer -index 1 $candidates] {
        if {!$scanned || ![catch {scan_hop $spare [lindex $candidate 0] 0}]} {
            return $candidate
        }
    }
    error "metal ECO: no leaf of a cell matching $pattern has a chain hop free for [$spare getName]"
}

# Chains of the base, from the listing after the clock tree's reorder. Each
# new flop goes into a chain that no other flop of the change went into, so
# the chains stay within one flop of each other.
set chain_of [dict create]
set chain_rows [dict create]
set taken_chains {}
set channel [open $::env(ECO_SCAN_LISTING)]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+) \d+ (\S+)} $line -> chain name]} {
        dict set chain_of $name $chain
        dict lappend chain_rows $chain [lrange [split [string trim $line] " "] 2 end]
    }
}
close $channel
if {![dict size $chain_of]} {
    error "metal ECO: no chain in $::env(ECO_SCAN_LISTING)"
}

# A flop's chain hop: between two scan flops on its own clock net, where the
# detour through it is shortest. The flop takes the hop's scan input net and
# drives the next flop's scan input, so the chain keeps its clock and edge on
# both sides and no lockup latch or port is passed.
proc scan_hop {spare clock_net {take 1}} {
    global chain_of taken_chains
    set best {}
    foreach term [$clock_net getITerms] {
        set next [$term getInst]
        if {$next eq $spare || [is_spare $next] || [$next findITerm SI] eq "NULL"} {
            continue
        }
        if {![dict exists $chain_of [$next getName]] || [dict get $chain_of [$next getName]] in $taken_chains} {
            continue
        }
        set si_net [[$next findITerm SI] getNet]
        if {$si_net eq "NULL"} {
            continue
        }
        set previous ""
        foreach source [$si_net getITerms] {
            if {[$source isOutputSignal]} {
                set previous [$source getInst]
            }
        }
        if {$previous eq "" || [is_spare $previous] || [$previous findITerm CLK] eq "NULL" \
            || [[$previous findITerm CLK] getNet] ne $clock_net} {
            continue
        }
        set detour [expr {[distance [centre $previous] [centre $spare]] + [distance [centre $spare] [centre $next]] \
            - [distance [centre $previous] [centre $next]]}]
        if {$best eq {} || $detour < [lindex $best 1]} {
            set best [list $next $detour $previous]
        }
    }
    if {$best eq {}} {
        error "metal ECO: no chain hop between two flops on [$clock_net getName] in a chain that this change left alone"
    }
    if {$take} {
        lappend taken_chains [dict get $chain_of [[lindex $best 0] getName]]
    }
    return $best
}

set stitched {}
foreach gate $gates {
    lassign $gate name function connections
    lassign [dict get $mapped $name] inst type pin_map ties
    set island [dict get $island_of [$inst getName]]
    $inst setDoNotTouch 0
    set flop_clock ""
    set scan_pins {}
    foreach {pin reference} $connections {
        if {![dict exists $pin_map $pin]} {
            error "metal ECO: gate $name: $function has no pin $pin"
        }
        set term [$inst findITerm [dict get $pin_map $pin]]
        if {$reference eq "scan"} {
            lappend scan_pins $pin $term
            continue
        }
        if {[string match leaf:* $reference]} {
            lassign [leaf_net [string range $reference 5 end] $inst [expr {"scan" in $connections}]] net far flop
            set flop_clock $net
            lappend report [list clock $name [$net getName] $flop [um $far]]
        } else {
            set net [net_of $reference]
        }
        join_net $term $net
    }
    foreach {pin tie} $ties {
        join_net [$inst findITerm $pin] [$block findNet ${spare_prefix}${island}_$tie]
    }
    if {[llength $scan_pins]} {
        if {$flop_clock eq ""} {
            error "metal ECO: gate $name takes a scan hop but has no clock leaf"
        }
        lassign [scan_hop $inst $flop_clock] next detour previous
        foreach {pin term} $scan_pins {
            switch $pin {
                SI {
                    join_net $term [[$next findITerm SI] getNet]
                }
                SE {
                    join_net $term [[$next findITerm SE] getNet]
                }
                default {
                    error "metal ECO: gate $name: pin $pin cannot take a scan hop"
                }
            }
        }
        if {[dict exists $scan_pins SI]} {
            join_net [$next findITerm SI] [[$inst findITerm QN] getNet]
            lappend stitched [list $name [$inst getName] [$next getName] [$previous getName]]
        }
        lappend report [list scan $name [$previous getName] [$next getName] [um $detour]]
    }
    if {$type ne "sdfh" && $type ne "icg"} {
        $inst setDoNotTouch 1
    }
}
foreach move $moves {
    lassign $move reference target
    join_net [find_iterm $reference] [net_of $target]
}

# Every net of the change has a driver and a load.
dict for {net_name -} $new_nets {
    set net [$block findNet $net_name]
    set outputs 0
    set inputs 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            incr outputs
        } else {
            incr inputs
        }
    }
    if {$outputs != 1 || $inputs < 1} {
        error "metal ECO: new net $net_name has $outputs drivers and $inputs loads"
    }
}

# CHAIN LISTING
# The base listing with each new flop in its hop, just before the flop whose
# scan input it took over, and with the clock columns of that flop. The hop's
# first flop must be the row before, or the listing is not the base's.
foreach flop $stitched {
    lassign $flop name spare next previous
    set chain [dict get $chain_of $next]
    set rows [dict get $chain_rows $chain]
    set index [lsearch -exact -index 0 $rows $next]
    if {$index < 1 || [lindex $rows $index-1 0] ne $previous} {
        error "metal ECO: $::env(ECO_SCAN_LISTING) does not give $previous before $next in chain $chain"
    }
    set row [list $spare flop {*}[lrange [lindex $rows $index] 2 3]]
    dict set chain_rows $chain [linsert $rows $index $row]
    puts "metal ECO: $name ($spare) enters chain $chain at position [expr {$index + 1}], between $previous and $next"
}
set channel [open $listing_file w]
dict for {chain rows} $chain_rows {
    puts $channel "chain $chain length [llength [lsearch -all -index 1 -exact $rows flop]]"
    set position 0
    foreach row $rows {
        puts $channel [join [list $chain [incr position] {*}$row]]
    }
}
close $channel

# The base's cells are all where they were: the change adds, removes, moves
# and resizes none.
set channel [open $eco_dir/changed_nets.txt w]
foreach net_name [lsort [dict keys $changed]] {
    puts $channel $net_name
}
close $channel
write_db $eco_dir/1_map.odb

set by_type [dict create]
foreach entry $report {
    if {[lindex $entry 0] eq "gate"} {
        dict incr by_type [lindex $entry 4]
    }
}
set channel [open $report_file w]
puts $channel "metal ECO mapping of $::env(ECO_CHANGE_FILE) on $::env(ECO_BASE_DB)"
puts $channel "mapping reach $spare_map_reach um (Manhattan, spare centre to each point of the gate, a base net at its nearest cell)"
puts $channel "gates [llength $gates] moves [llength $moves] nets_changed [dict size $changed] farthest [um $longest] um"
puts $channel "spares_by_type [join [lmap {type count} $by_type { string cat $type=$count }]]"
foreach entry $report {
    puts $channel [join $entry]
}
close $channel
puts "metal ECO: mapped [llength $gates] gates, [llength $moves] moves, [dict size $changed] nets changed"
