# Ports whose nets reach any cell other than a buffer get a buffer of their
# own, named after the port. Returns the number of buffers inserted.
proc buffer_bare_ports {block buffer_cell} {
    set count 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk fe_clk}} {
            continue
        }
        set buffered 1
        foreach term [$net getITerms] {
            if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
                set buffered 0
            }
        }
        if {!$buffered} {
            set name port_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]
            if {[$block findInst $name] ne "NULL"} {
                set name ${name}_again
            }
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name $name -net_name $name
            puts "Port [$port getName] buffered by hand"
            incr count
        }
    }
    return $count
}
