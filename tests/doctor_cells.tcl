read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(FAULT) {
    slvt_mix {
        read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        set swapped 0
        set index 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[incr index] % 10 >= 3 || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
                continue
            }
            set faster [$db findMaster ${base}_ASAP7_75t_SL]
            if {$faster ne "NULL" && [$inst swapMaster $faster]} {
                incr swapped
            }
        }
        puts "$swapped cells moved to SLVT"
    }
    hold_share {
        # logic cells take hold names until they cover a tenth of the cell area
        set dbu [$block getDbUnitsPerMicron]
        set cell_area 0.0
        set candidates {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
                continue
            }
            set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set cell_area [expr {$cell_area + $area}]
            if {![regexp {^(DFF|SDF|ICG)} [$master getName]]} {
                lappend candidates [list $inst $area]
            }
        }
        set renamed 0
        set hold_area 0.0
        foreach candidate $candidates {
            if {$hold_area > 0.1 * $cell_area} {
                break
            }
            lassign $candidate inst area
            $inst rename hold[incr renamed]
            set hold_area [expr {$hold_area + $area}]
        }
        puts "$renamed cells renamed as hold buffers"
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}

write_db $::env(BAD_DATABASE)
