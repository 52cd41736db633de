source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
set work $::env(BREAKDOWN_WORK)

# INSTANCES OF AN EARLIER STAGE
# Only the names are needed, to tell which stage made a cell.
if {$::env(BREAKDOWN_STEP) eq "names"} {
    read_db $::env(BREAKDOWN_DB)
    set channel [open $work/$::env(BREAKDOWN_STAGE).names w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            puts $channel [$inst getName]
        }
    }
    close $channel
    puts "names $::env(BREAKDOWN_STAGE) done"
} else {
    # TYPICAL CORNER
    foreach library [corner_libraries TT] {
        read_liberty $library
    }

    # DESIGN
    read_db $::env(BREAKDOWN_DB)
    read_sdc $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
    set block [ord::get_db_block]

    # CELLS
    set masters [dict create]
    set channel [open $work/instances.tsv w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set kind cell
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        }
        dict set masters [$master getName] 1
        puts $channel "[$inst getName]\t[$master getName]\t$kind"
    }
    close $channel

    set channel [open $work/masters.tsv w]
    foreach name [dict keys $masters] {
        set cell [get_lib_cells -quiet */$name]
        set sequential [expr {[llength $cell] ? [get_property [lindex $cell 0] is_sequential] : "-"}]
        puts $channel "$name\t$sequential"
    }
    close $channel

    # NETS
    # Driver first, then the loads, as instance/pin or <port>.
    set channel [open $work/nets.tsv w]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set drivers {}
        set loads {}
        foreach term [$net getITerms] {
            set pin [[$term getInst] getName]/[[$term getMTerm] getName]
            if {[$term getIoType] eq "OUTPUT"} {
                lappend drivers $pin
            } else {
                lappend loads $pin
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                lappend drivers <[$port getName]>
            } else {
                lappend loads <[$port getName]>
            }
        }
        puts $channel "[$net getName]\t[join $drivers { }]\t[join $loads { }]"
    }
    close $channel

    # PARASITICS
    # Extracted from the routed database. Until the extraction is read back as
    # SPEF, power sees the pins' capacitance alone, as the idle-power check of
    # release 1.0 did.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        error "$::env(BREAKDOWN_DB) has no routed wires"
    }
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    puts "parasitics extracted"

    # CLOCK NETWORK
    # The power report's clock group holds the cells whose outputs all carry a
    # clock.
    set clock_outputs [dict create]
    set other_outputs [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[llength [get_property $pin clocks]]} {
            dict set clock_outputs $inst 1
        } else {
            dict set other_outputs $inst 1
        }
    }
    set channel [open $work/clock_cells.txt w]
    foreach inst [dict keys $clock_outputs] {
        if {![dict exists $other_outputs $inst]} {
            puts $channel $inst
        }
    }
    close $channel

    # FULL-LOAD WINDOW
    set cells [get_cells *]
    read_saif -scope $::env(SAIF_SCOPE) $::env(FULL_SAIF)
    report_activity_annotation
    puts "window full pins"
    report_power
    report_power -instances $cells -format json -digits 6 > $work/power_full.json

    # IDLE WINDOW
    read_saif -scope $::env(SAIF_SCOPE) $::env(IDLE_SAIF)
    report_activity_annotation
    puts "window idle pins"
    report_power

    # REGISTER CLOCK PINS
    # Every other pin of the registers is held still, so what internal power
    # remains in them is due to the clock alone.
    read_saif -scope $::env(SAIF_SCOPE) $::env(FULL_SAIF)
    set registers [all_registers -cells]
    set still {}
    foreach pin [get_pins -of_objects $registers] {
        if {![get_property $pin is_register_clock]} {
            lappend still $pin
        }
    }
    set_power_activity -pins $still -activity 0 -duty 0
    report_power -instances $registers -format json -digits 6 > $work/power_full_clock_pins.json
    puts "registers [llength $registers] still pins [llength $still]"

    # WIRES
    # Read back, the extraction gives the totals that the groups are counted
    # on, and the wires' share of switching against the reports above.
    read_saif -scope $::env(SAIF_SCOPE) $::env(FULL_SAIF)
    write_spef $work/extracted.spef
    read_spef $work/extracted.spef
    file delete $work/extracted.spef
    puts "window full wires"
    report_power
    report_power -instances $cells -format json -digits 6 > $work/power_full_wires.json
    puts "breakdown power done"
}
