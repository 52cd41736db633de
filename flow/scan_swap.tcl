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
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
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
