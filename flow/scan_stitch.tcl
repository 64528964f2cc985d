set block [ord::get_db_block]

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    set next $candidate
                }
            }
        }
        set net [$next getNet]
    }
    return ""
}

proc port_buffer {input output location name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PLACE_BUFFER_CELL)] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

proc pin_location {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    return [list $x $y]
}

# scan cells by clock domain
set domains $::env(SCAN_DOMAINS)
set members [dict create]
foreach domain $domains {
    dict set members $domain {}
}
set domain_of_net [dict create]
set core [$block getCoreArea]
set band [dbu $::env(SCAN_BAND)]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set input [$inst findITerm SI]
    } elseif {[string match DFFASRHQN* $master]} {
        set input [[$block findInst "[$inst getName]_scan_mux"] findITerm B1]
    } else {
        continue
    }
    set clock [$inst findITerm CLK]
    set clock_net [[$clock getNet] getName]
    if {![dict exists $domain_of_net $clock_net]} {
        dict set domain_of_net $clock_net [clock_port $clock]
    }
    set domain [dict get $domain_of_net $clock_net]
    if {$domain ni $domains} {
        error "flop [$inst getName] is clocked from '$domain', outside the scan domains"
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $band}]
    set position [expr {$row % 2 ? [$core xMax] - [$box xMin] : [$box xMin] - [$core xMin]}]
    dict lappend members $domain [list $row $position $inst $input]
}

# chains in proportion to each domain's flops, at least one each
set chains $::env(SCAN_CHAINS)
set total 0
foreach domain $domains {
    incr total [llength [dict get $members $domain]]
}
set allotted 0
set remainders {}
foreach domain $domains {
    set share [expr {double($chains) * [llength [dict get $members $domain]] / $total}]
    dict set counts $domain [expr {max(1, int($share))}]
    incr allotted [dict get $counts $domain]
    lappend remainders [list $domain [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$allotted >= $chains} {
        break
    }
    dict incr counts [lindex $entry 0]
    incr allotted
}
while {$allotted > $chains} {
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict incr counts $largest -1
    incr allotted -1
}

# a serpentine through bands of rows keeps the links short, and the domain's
# path is cut into chains whose lengths differ by one at most
set map [open $reports/scan_chains.txt w]
puts $map [format "%-5s %-8s %6s  %-40s %s" chain domain length first last]
set chain 0
foreach domain $domains {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $domain]]]
    set count [llength $ordered]
    set pieces [dict get $counts $domain]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set first [expr {$piece * $count / $pieces}]
        set last [expr {($piece + 1) * $count / $pieces - 1}]
        set links [lrange $ordered $first $last]

        # never end a chain on a synchronizer's first stage
        if {[string match *stage1_q* [[lindex $links end 2] getName]]} {
            for {set index [expr {[llength $links] - 2}]} {$index >= 0} {incr index -1} {
                if {![string match *stage1_q* [[lindex $links $index 2] getName]]} {
                    set moved [lindex $links $index]
                    set links [linsert [lreplace $links $index $index] end $moved]
                    break
                }
            }
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $net
        }
        set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
        port_buffer $net $buffered [pin_location $scan_in] "scan_in_${chain}_buffer"
        set net $buffered
        foreach link $links {
            lassign $link row position inst input
            $input connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $net
            }
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
        $scan_out connect $port_net
        port_buffer $net $port_net [pin_location $scan_out] "scan_out_${chain}_buffer"

        puts $map [format "%-5d %-8s %6d  %-40s %s" $chain $domain [llength $links] \
            [[lindex $links 0 2] getName] [[lindex $links end 2] getName]]
        incr chain
    }
}
close $map
