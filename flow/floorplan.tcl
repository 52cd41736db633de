set previous 1_setup
source $::env(FLOW_DIR)/open.tcl

# OUTLINE
# Rows and sites are frozen in the settings. Utilization counts the synthesized
# cells and the macros over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set margin [expr {$core_margin_rows * $row_height}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Outline: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts [format "Utilization: %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# MACROS
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# A row of upright banks with their pins (left edge) facing a channel. In a
# shared row two banks face one channel, the left one mirrored. Each bank, or
# each pair, is followed by a gap that cells may use.
proc place_bank_row {names left bottom channel shared gap} {
    set x $left
    set index 0
    foreach name $names {
        set inst [$::block findInst $name]
        set width [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
        if {$shared && $index % 2 == 0} {
            place_macro -macro_name $name -location [list $x $bottom] -orientation MY
            set x [expr {$x + $width + $channel}]
        } else {
            if {!$shared} {
                set x [expr {$x + $channel}]
            }
            place_macro -macro_name $name -location [list $x $bottom] -orientation R0
            set x [expr {$x + $width + $gap}]
        }
        incr index
    }
}

proc row_width {names channel shared} {
    set width 0.0
    foreach name $names {
        set width [expr {$width + double([[[$::block findInst $name] getMaster] getWidth]) / $::dbu}]
    }
    set channels [expr {$shared ? [llength $names] / 2 : [llength $names]}]
    return [expr {$width + $channels * $channel}]
}

# Working store along the north edge, feeding the IFFT band below it. The banks
# spread over the whole edge, since a row packed in the middle left a corner
# pocket whose logic overflowed global routing.
set store_banks [macros_of fakeram_256x128]
set store_height [expr {double([[[$block findInst [lindex $store_banks 0]] getMaster] getHeight]) / $dbu}]
# place_macro moves the banks onto the M4 tracks of their pins, which can lift
# them past the core's top edge, so they start one M4 pitch lower.
set m4_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set store_bottom [expr {$core_top - $store_height - $m4_pitch}]
set store_width [row_width $store_banks $store_channel 0]
set store_gap [expr {($core_right - $core_left - $store_width) / [llength $store_banks]}]
place_bank_row $store_banks $core_left $store_bottom $store_channel 0 $store_gap

# Profile banks along the south-east
set profile_banks [macros_of fakeram_256x64]
set profile_width [row_width $profile_banks $profile_channel 1]
place_bank_row $profile_banks [expr {$core_right - $profile_width}] $core_bottom $profile_channel 1 0.0

# Ingress FIFO at mid-height on the west edge, pins facing the ingress unit, and
# below the first store channel
set fifo [lindex [macros_of fakeregfile_64x64] 0]
set fifo_height [expr {double([[[$block findInst $fifo] getMaster] getHeight]) / $dbu}]
set fifo_bottom [expr {min(($core_bottom + $core_top - $fifo_height) / 2.0, $store_bottom - $fifo_height - 2.0 * $macro_halo)}]
place_macro -macro_name $fifo -location [list $core_left $fifo_bottom] -orientation MY

# CHANNELS
# Soft blockages keep the placer's cells out of the channels in front of the
# bank pins, and leave room for repair buffers there.
foreach name [concat $store_banks $profile_banks] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set channel [expr {int(([lsearch -exact $store_banks $name] >= 0 ? $store_channel : $profile_channel) * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    $blockage setSoft
}

# TAPS
# A row piece narrower than a strap pair could be left without a via to the
# grid, so such pieces go.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $m5_pitch

# PINS
# Each edge keeps its pins off the whole stretch of macros that are flush with
# it, channels included.
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    if {abs($y1 - $core_bottom) < 1.0} { dict lappend spans bottom $x1 $x2 }
    if {abs($y2 - $core_top) < 1.0} { dict lappend spans top $x1 $x2 }
    if {abs($x1 - $core_left) < 1.0} { dict lappend spans left $y1 $y2 }
    if {abs($x2 - $core_right) < 1.0} { dict lappend spans right $y1 $y2 }
}
set exclusions {}
dict for {edge ends} $spans {
    set from [expr {[tcl::mathfunc::min {*}$ends] - $pin_clearance}]
    set to [expr {[tcl::mathfunc::max {*}$ends] + $pin_clearance}]
    lappend exclusions -exclude $edge:$from-$to
}

set ingress_pins [get_ports {ing_*}]
set report_pins [get_ports {rpt_*}]
set south_pins [get_ports {core_clk fe_clk core_rst_n fe_rst_n scan_*}]
set_io_pin_constraint -pin_names $ingress_pins -region left:*
set_io_pin_constraint -pin_names $report_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
# A new netlist would get pins of its own from the placer, so every pin goes
# where RTL freeze put it.
if {$frozen_pins ne ""} {
    source $frozen_pins
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$exclusions
}

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $result_dir/2_floorplan.odb
