read_db $::env(DATABASE)
set block [ord::get_db_block]
set first_bank [$block findInst {g_bank\[0\].u_bank.u_ram.u_macro}]

switch $::env(FAULT) {
    rotated_macro {
        $first_bank setPlacementStatus PLACED
        $first_bank setOrient R180
        $first_bank setPlacementStatus FIRM
    }
    moved_pin {
        set die [$block getDieArea]
        set dbu [$block getDbUnitsPerMicron]
        place_pin -pin_name {ig_data[0]} -layer $::env(FLOORPLAN_PIN_LAYER_WEST_EAST) \
            -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax] + [$die yMin]) / 2 / $dbu}]] \
            -pin_size {0.2 0.024} -force_to_die_boundary
    }
    overlapping_macro {
        set second_bank [$block findInst {g_bank\[1\].u_bank.u_ram.u_macro}]
        set box [$first_bank getBBox]
        $second_bank setPlacementStatus PLACED
        $second_bank setLocation [expr {[$box xMin] + 1000}] [$box yMin]
        $second_bank setPlacementStatus FIRM
    }
    floating_supply {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
                [$inst findITerm VDD] disconnect
                puts "disconnected [$inst getName]/VDD"
                break
            }
        }
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}

write_db $::env(BAD_DATABASE)
