read_db $::env(DATABASE)
set block [ord::get_db_block]

# taps, fill and decap have no signal pin and no place in a simulation
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

# Verilog keeps instances and nets in one namespace, so an instance that
# shares a net's name is renamed in this copy of the netlist
set renamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        lappend renamed $name
        $inst rename ${name}_cell
    }
}
if {[llength $renamed]} {
    puts "info [llength $renamed] instances share a net's name and are renamed here: [join [lrange $renamed 0 3] {, }]"
}

write_verilog -remove_cells $physical $::env(NETLIST)
