# PLATFORM
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/tech7.lef
set cell_lefs [list $platform_dir/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/$master.lef }]
set site asap7sc7p5t

# LVT is the base flavour and SLVT is allowed where timing needs it.
set vt_flavours {LVT SLVT}
proc corner_libraries {corner} {
    set libraries {}
    foreach vt $::vt_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libraries {*}[glob $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    foreach master $::macro_masters {
        lappend libraries $::kit_dir/lib/NLDM/$master.lib
    }
    return $libraries
}

# Small cells have poor pin access on this kit, and flops without a scan twin
# could not be swapped for scan flops after the floorplan. Synthesis maps no
# scan flops itself.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set synthesis_dont_use [concat $dont_use SDF*]
set clock_gate_cell ICGx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# FLOORPLAN
# The outline was fixed at RTL freeze: 11,539.5 um2 of synthesized cells and
# 17,087.8 um2 of macros at 58% of the core, in a 1.5:1 die with eight rows of
# margin all round.
set aspect_ratio 1.5
set start_utilization 0.58
set core_margin_rows 8
set core_rows 670
set core_sites 5065
set store_channel 10.0
set profile_channel 10.0
set macro_halo 1.0
set pin_clearance 2.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
# The pins of RTL freeze, from release 1.2's layout. A new netlist leaves the
# pin placer free to move them.
set frozen_pins $::env(FLOW_DIR)/frozen_pins.tcl
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# POWER GRID
# Straps are given as pairs of VDD and VSS. A 0.544 um strap with its wide-metal
# spacing blocks 11 tracks of M6 or M7, so a pair every 5.12 um takes 27.5% of the
# M7 tracks (limit 30%) and a pair every 7.68 um 18.3% of the M6 tracks (limit 20%).
set rail_width 0.018
set m5_width 0.792
set m5_spacing 1.768
set m5_pitch 5.12
set m5_offset 0.5
set m6_width 0.544
set m6_spacing 3.296
set m6_pitch 7.68
set m6_offset 1.0
set m7_width 0.544
set m7_spacing 2.016
set m7_pitch 5.12
set m7_offset 0.5
set v6_cut_pitch {0.34 0.08}
# The FIFO sits at mid-height on the west edge, with grid on one side only and
# farthest from the strap ends. Extra pairs halfway between the regular ones
# serve it from the west edge on. Each extra M7 strap blocks 11 more tracks, so
# two pairs take the M7 share to 28.5%.
set west_m7_pairs 2
set west_m5_pairs 16
# A row end beside a macro halo or at the core edge gets a narrow M5 strap of
# each net whose nearest strap lies farther than the reach from it.
set edge_m5_width 0.216
set edge_reach 1.0

# IR drop is judged at the typical corner with the macros at their stated power.
# Until a workload gives the cells' power, they take the planning figure.
set ir_voltage 0.7
set macro_power_mw {fakeram_256x128 3.0 fakeram_256x64 2.0 fakeregfile_64x64 1.0}
set cell_power_mw 20.0
# The routed estimate takes the cell power of the sign-off power check's
# workload at the typical corner (run signoff-r1).
set routed_cell_power_mw 24.4

# PLACEMENT
# The gaps beside the store banks are held to 30% during global placement,
# about what the bank registers and write multiplexers placed there need.
set place_density 0.70
set gap_density 30
set cell_padding 0
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set setup_margin 30

# TRIAL GLOBAL ROUTE
set route_adjustment 0.5
set route_iterations 50
set route_skip_fanout 200

# CTS
# Clock wires are estimated on M5, where the tree's upper levels are routed.
# The slew aim at the slow corner keeps clock pins under 60 ps at typical.
set clock_gated_units {u_ingress u_store u_ifft u_profile u_phase}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10 ;# ps
set eco_hold_buffer BUFx2_ASAP7_75t_L
# Hold repair in the tree and route stages pads with the kit's largest delay
# cell alone, about 30 ps at FF where BUFx2 gives 11 to 16. The dont_use list
# bars it elsewhere, and the plain buffers are barred during hold repair. The
# trial layouts routed it with no router violation.
set hold_cells {HB4xp67_ASAP7_75t_L}
set hold_blocked {BUF*_ASAP7_75t_*}
set eco_hold_buffers 12 ;# at one endpoint, most
set eco_hold_endpoints 250 ;# under the margin in some mode and corner, most
# The ECO stage extracts the wires as sign-off does, so only the timing
# sessions differ. Its margin is the 7.5 ps of hold that sign-off must see plus
# 2.2 ps, the most by which the stage read an endpoint better than sign-off on
# release 1.0's layout (a FIFO register at SS in shift mode, 0.7 ps at TT and FF).
set eco_hold_margin 9.7 ;# ps, both modes, every corner
set eco_corners {SS TT FF}
# A buffer at one SRAM's address pin lightens the net that the profile banks
# share, so the other banks' pins can fall under the margin a round later.
set eco_rounds 6
set eco_slack_noise 0.5 ;# ps of functional slack that rerouting may cost
set eco_setup_floor 20 ;# ps of functional setup at SS below which no group may lose more
# The Vt recovery after the hold repair swaps SLVT cells back to LVT. No path
# through a swapped cell may end under the floor, so the worst functional
# paths keep their cells, and a group already under it may lose no more than
# the rerouting noise: a swapped neighbour's input pin moved the worst path of
# the first spare-cell layout by 0.2 ps. The floor stands 10 ps over the 30 ps
# that the release asks of sign-off.
set vt_setup_floor 40 ;# ps of functional setup at SS that no path through a swapped cell may go under
set vt_thresholds {200 150 120 100 90 80 70 60 50} ;# ps of slack through a cell, one swap round each
set vt_revert_passes 4 ;# timings per round that may swap cells back
set vt_hold_guard 2 ;# ps over the hold margin within which a hold path keeps its loads SLVT
# An SRAM clock pin at the end of a chain of single buffers skips its leaf
# buffer, which clocks that bank one buffer delay ahead of its registers
# against the views' 50 ps input hold. Their paths have over 200 ps of setup
# to spare both ways.
set macro_clock_lead_levels 1 ;# tree buffers that an SRAM clock pin may skip
set clock_max_skew 30
# At 70 ps the leaves drive larger clusters, a quarter fewer tree buffers than
# at 50 ps. The leaf drive below keeps register clock pins under sign-off's
# 60 ps at typical.
set clock_max_slew 70
# The tree builder met its aim on the 1.5 GHz grade with leaves of 52 to 59
# register clock pins behind BUFx8, which read up to 62.9 ps at SS on the
# placement's estimate and 61.0 ps at typical in sign-off, against its 60 ps
# (run signoff-1500-r2). A tree buffer whose register clock pins read over
# this target at SS on the estimate takes the next size of the buffer list.
# Run leaf-drive-r1 raised 29 leaves of that grade, and its routed clock pins
# read 48.1 ps at most at typical; the synthesized clock gates that drive
# registers directly keep their size (up to 63.4 ps on the estimate there).
# The 1.35 GHz grade's tree reads 55.5 ps at most and keeps every size.
set clock_pin_slew_target 58 ;# ps at SS on placement estimates

# DESIGN REPAIR
# Slew and capacitance are repaired with a margin on the estimates, since the
# routed scan enable tree came out 1.6 ps over the 320 ps limit at SS.
set repair_slew_margin 10 ;# percent
set repair_cap_margin 10 ;# percent

set report_gate_inset 6.0 ;# um from the core's east edge to the divider gates
set cts_setup_margin 30
# Hold is repaired on estimates to 10 ps, which leaves the ECO stage the
# endpoints that the estimates read too well. On release 1.0's routed layout
# functional hold at FF fell from 10.0 ps on global routes to 3.9 ps on
# extracted wires, and 113 endpoints were under the ECO margin.
set hold_margin 10 ;# ps, at both corners

# ROUTING
# Global routing uses about a quarter of the tracks on M2 to M7. Every cut of
# the capacity that was tried left overflows of a track or two on gcell edges
# that still had free tracks, so the capacity is not cut.
set global_route_adjustment 0.0
set global_route_iterations 50
# Setup is repaired on the global routes to 25 ps. The routed slack came out
# about 8 ps above the global-route figure, and with the spare islands in place
# a 10 ps margin left the first trial at +27.6 ps on extracted wires, under the
# 30 ps that sign-off must see.
set route_setup_margin 25
set detailed_route_iterations 64

# METAL-ONLY ECO
# The trial's floors, in ps: setup at SS in both modes, hold at every corner.
set eco_trial_setup_floor 30
set eco_trial_hold_floor 7.5

# SPEED GRADE
# A grade other than the 1.35 GHz one sets what differs in a file of its own.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne "1350"} {
    source $::env(FLOW_DIR)/settings_$::env(GRADE).tcl
}
