source $::env(FLOW_DIR)/common.tcl

read_views
read_db $::env(CHANGE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $reports/6_change_edit.txt w]
set added {}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "the library has no cell $name"
    }
    return $found
}

# the database keeps the netlist's escapes in names, so lookups go by the
# plain name
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [plain_name $inst] $inst
}

proc find_inst {name} {
    if {![dict exists $::by_name $name]} {
        error "the database holds no instance $name"
    }
    return [dict get $::by_name $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# a gate of the change, its output on a new net
proc add_gate {cell name inputs} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    set output [odb::dbNet_create $::block ${name}_y]
    $output setSigType SIGNAL
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm Y] connect $output
    lappend ::added $inst
    return $output
}

# Each register of the change keeps its cell and its scan mux. The gate goes
# between the mux's functional input and the net that fed it.
proc functional_input {flop} {
    set mux [find_inst "[plain_name $flop]_scan_mux"]
    set iterm [$mux findITerm A1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$mux getName]/A1 is not connected"
    }
    return [list $iterm $net]
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# registers in the fan-in cone of a net, back to the first registers
proc cone_registers {net pattern} {
    set found {}
    set seen [dict create]
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach current $front {
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    if {[string match $pattern [plain_name $inst]]} {
                        lappend found [plain_name $inst]
                    }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [lsort -unique $found]
}

# event counters
# Synthesis merged bit 15 of each count with bit 15 of its Gray copy, which
# carries the name of the wire that the Gray count drives. The underrun
# counts are named after their place in the status block's 528-bit input.
set gray_registers {
    *.u_crc_err_counter crc_err_gray 0
    *.u_align_err_counter align_err_gray 0
    *.u_conflict_counter conflict_gray 0
    *.u_underrun_counter u_control.u_status_sync.count_source 384
    *.u_slip_counter slip_gray 0
}
set counters {}
dict for {name inst} $by_name {
    if {[regexp {^(.*_counter)\.count\[0\]\$_DFFE_PN0P_$} $name -> path]} {
        lappend counters $path
    }
}
set counters [lsort -dictionary $counters]
if {[llength $counters] != 33} {
    error "found [llength $counters] event counters, the design has 33"
}

set counter_index 0
foreach path $counters {
    set gray_name ""
    foreach {pattern kind_wire kind_offset} $gray_registers {
        if {[string match $pattern $path]} {
            set wire $kind_wire
            set offset $kind_offset
            if {![regexp {\[(\d+)\]} $path -> number]} {
                set number 0
            }
            set gray_name [format {%s[%d]$_DFFE_PN0P_} $wire [expr {$offset + 16 * $number + 15}]]
        }
    }
    if {$gray_name eq ""} {
        error "no Gray register is known for $path"
    }

    set bits {}
    for {set bit 0} {$bit < 15} {incr bit} {
        lappend bits [find_inst [format {%s.count[%d]$_DFFE_PN0P_} $path $bit]]
    }
    set gray {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set name [format {%s[%d]$_DFFE_PN0P_} $wire [expr {$offset + 16 * $number + $bit}]]
        set flop [find_inst $name]
        set owners {}
        foreach register [cone_registers [lindex [functional_input $flop] 1] *_counter.count*] {
            regexp {^(.*_counter)\.count} $register -> owner
            lappend owners $owner
        }
        if {[lsort -unique $owners] ne [list $path]} {
            error "$name is fed by [lsort -unique $owners], not by $path alone"
        }
        lappend gray $flop
    }
    lappend bits [lindex $gray 15]

    # all ones, from the inverted outputs
    set prefix eco_count${counter_index}
    set groups {}
    for {set group 0} {$group < 4} {incr group} {
        set inputs {}
        foreach pin {A B C D} flop [lrange $bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
            lappend inputs $pin [pin_net $flop QN]
        }
        lappend groups [add_gate OR4x1_ASAP7_75t_L ${prefix}_any_zero$group $inputs]
    }
    set not_full [add_gate OR4x1_ASAP7_75t_L ${prefix}_not_full [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]]]
    set full [add_gate INVx2_ASAP7_75t_L ${prefix}_full [list A $not_full]]

    # A full count would wrap to zero, so each binary bit is held at one.
    # The Gray copy of zero has bits 0 to 14 at zero, so their old next
    # state is zero or the present bit, and the present bit is added while
    # the count is full.
    set bit 0
    foreach flop $bits {
        lassign [functional_input $flop] iterm net
        reconnect $iterm [add_gate OR2x2_ASAP7_75t_L ${prefix}_hold$bit [list A $net B $full]]
        incr bit
    }
    for {set bit 0} {$bit < 15} {incr bit} {
        set flop [lindex $gray $bit]
        lassign [functional_input $flop] iterm net
        set present [add_gate NOR2x1_ASAP7_75t_L ${prefix}_gray_present$bit [list A $not_full B [pin_net $flop QN]]]
        reconnect $iterm [add_gate OR2x2_ASAP7_75t_L ${prefix}_gray_hold$bit [list A $net B $present]]
    }
    puts $report [format "%-64s count and Gray copy, bit 15 in %s" $path $gray_name]
    incr counter_index
}

# identification register
# ID reads 0x48580002. The read data register loads ID_VALUE when a read is
# accepted at word 0x400, so bit 0 is cleared there and bit 1 takes the
# accepted-read term that bit 0 carried.
proc address_net {bit} {
    set port [$::block findBTerm "ahb_haddr\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "ahb_haddr\[$bit\] is not connected"
    }
    set net [$port getNet]
    set loads [lsearch -all -inline -not [$net getITerms] NULL]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [pin_net $inst Y]
        }
    }
    return $net
}
set high [add_gate OR5x1_ASAP7_75t_L eco_id_high [list A [address_net 11] B [address_net 9] C [address_net 8] D [address_net 7] E [address_net 6]]]
set low [add_gate OR4x1_ASAP7_75t_L eco_id_low [list A [address_net 5] B [address_net 4] C [address_net 3] D [address_net 2]]]
set clear [add_gate NOR2x1_ASAP7_75t_L eco_id_clear [list A $high B $low]]
set not_id [add_gate NAND2x1_ASAP7_75t_L eco_id_not_word [list A $clear B [address_net 10]]]
set id_word [add_gate INVx1_ASAP7_75t_L eco_id_word [list A $not_id]]
lassign [functional_input [find_inst {ahb_hrdata[0]$_DFF_PN0_}]] bit0_iterm bit0_net
lassign [functional_input [find_inst {ahb_hrdata[1]$_DFF_PN0_}]] bit1_iterm bit1_net
reconnect $bit0_iterm [add_gate AND2x2_ASAP7_75t_L eco_id_bit0 [list A $bit0_net B $not_id]]
reconnect $bit1_iterm [add_gate AO21x1_ASAP7_75t_L eco_id_bit1 [list A1 $id_word A2 $bit0_net B $bit1_net]]
puts $report "identification register: bits 0 and 1 of ahb_hrdata"

# placement beside the fan-in and fan-out
# A cell whose neighbours are all new waits until they have places.
proc neighbour_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
                lassign [$neighbour getLocation] nx ny
                incr x $nx
                incr y $ny
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set waiting $added
while {[llength $waiting]} {
    set centres {}
    set still {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst]
        if {[llength $centre]} {
            lappend centres $inst $centre
        } else {
            lappend still $inst
        }
    }
    if {![llength $centres]} {
        error "[llength $still] new cells have no placed neighbour"
    }
    foreach {inst centre} $centres {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}

# Every start cell is locked, so the legalizer moves only the new ones.
set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set file [open $results/6_change_added.txt w]
foreach inst $added {
    puts $file [$inst getName]
}
close $file
puts $report "[llength $counters] counters and the identification register, [llength $added] cells added"
close $report
write_db $results/6_change_edit.odb
