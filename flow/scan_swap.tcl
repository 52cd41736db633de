# Each flop becomes the scan flop of its size, edge and flavour. Both kinds have
# only QN and store D inverted, so QN keeps its polarity. Chains are stitched
# after a first placement; until then SI reads the flop's own QN and SE is
# scan_en, so that no input is left open.
set db [ord::get_db]
set scan_enable [$block findBTerm scan_en]
set scan_net [$scan_enable getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_net
}

set swapped 0
set muxed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] || [is_spare $inst]} continue
    if {[string match DFFASRHQN* $master]} {
        lappend muxed $inst
        continue
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
        error "scan swap: $master of [$inst getName] has no scan flop of the same polarity"
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        set unread [odb::dbNet_create $block ${name}_qn]
        [$inst findITerm QN] connect $unread
        dict set nets QN $unread
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Scan swap: $swapped flops"

# ASYNCHRONOUS SET AND RESET
# No scan flop of the kit has an asynchronous set or reset, so such a flop keeps
# its cell and gets a scan multiplexer in front of D (Y = D & !SE | SI & SE). The
# multiplexer is named after the flop, which is how the stitch step finds its
# scan input B1. QN then stores the scan input inverted, as SDFH does.
set mux_master [$db findMaster AO22x1_ASAP7_75t_L]
set gate_master [$db findMaster OR2x2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
if {[llength $muxed] > 0} {
    set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
    set scan_net_n [odb::dbNet_create $block scan_en_n]
    [$inverter findITerm A] connect $scan_net
    [$inverter findITerm Y] connect $scan_net_n
}

# SETN and RESETN are active low. A reset that is derived from scan flops would
# toggle while the chains shift, so each is forced high while scan_en is high.
# One OR gate serves every flop on the same net, and a tie-high needs none.
proc tied_high {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set shift_off [dict create]
set gates 0
foreach inst $muxed {
    set name [$inst getName]
    foreach pin {SETN RESETN} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan swap: $pin of $name is open"
        }
        if {[tied_high $net]} continue
        if {![dict exists $shift_off [$net getName]]} {
            set gate [odb::dbInst_create $block $gate_master scan_reset_gate_$gates]
            set gated [odb::dbNet_create $block scan_reset_off_$gates]
            [$gate findITerm A] connect $net
            [$gate findITerm B] connect $scan_net
            [$gate findITerm Y] connect $gated
            dict set shift_off [$net getName] $gated
            incr gates
        }
        $iterm disconnect
        $iterm connect [dict get $shift_off [$net getName]]
    }

    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$inst findITerm QN] connect $output
    }
    set mux [odb::dbInst_create $block $mux_master ${name}_scan_mux]
    set selected [odb::dbNet_create $block ${name}_scan_d]
    [$inst findITerm D] disconnect
    [$mux findITerm A1] connect $data
    [$mux findITerm A2] connect $scan_net_n
    [$mux findITerm B1] connect $output
    [$mux findITerm B2] connect $scan_net
    [$mux findITerm Y] connect $selected
    [$inst findITerm D] connect $selected
}
if {[llength $muxed] > 0} {
    puts "Scan swap: [llength $muxed] flops with asynchronous set or reset behind a scan multiplexer,\
        $gates reset nets held off in shift"
}
