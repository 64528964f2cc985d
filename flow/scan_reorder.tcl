# Scan chains in clock-tree order, sourced by the clock stage once the leaf
# nets are final.
#
# The placement stage stitches each chain as a serpentine through bands of
# rows, before any clock tree exists, so consecutive flops often sit on
# different leaf nets. A shift-mode link between two leaves pays the timing
# derate on both uncommon branches of the tree at the fast corner, which no
# pessimism removal gives back: on run09's clock-stage database the 7,544
# links between leaves held 0 to 10 ps of hold slack and the 5,907 links
# inside one leaf 15 to 30 ps, and hold repair put 3,906 buffers on the
# shift paths. Here each chain keeps its flops, its domain and its length,
# and visits them leaf by leaf: from the chain's input it goes to the leaf
# with the nearest flop, takes that leaf's flops nearest first, and so on.
# No chain ends on a synchronizer's first stage.

set block [ord::get_db_block]

proc scan_member {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
    }
    if {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
        return [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
    }
    return ""
}

# the next scan input or chain output on from a net, through buffers only;
# returns the kind, the sink on this net and the input reached
proc next_on_chain {net depth} {
    if {$depth > 8} {
        error "scan reorder: more than 8 buffers in a row after net [$net getName]"
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[scan_member $iterm] ne ""} {
            lappend found [list scan $iterm $iterm]
        } elseif {[string match scan_out_*_buffer [$inst getName]]} {
            lappend found [list out $iterm $iterm]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                set beyond [next_on_chain [$output getNet] [expr {$depth + 1}]]
                if {[llength $beyond]} {
                    lappend found [list [lindex $beyond 0] $iterm [lindex $beyond 2]]
                }
            }
        }
    }
    if {[llength $found] > 1} {
        error "scan reorder: net [$net getName] leads to [llength $found] chain inputs"
    }
    return [lindex $found 0]
}

# the sinks from a net to the chain's output buffer, through buffers
proc output_path {net depth} {
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match scan_out_*_buffer [$inst getName]]} {
            return [list $iterm]
        }
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set rest [output_path [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {[llength $rest]} {
                return [linsert $rest 0 $iterm]
            }
        }
    }
    return {}
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc wire_length {start members} {
    set total 0
    set here $start
    foreach member $members {
        set there [centre [lindex $member 0]]
        set total [expr {$total + [distance $here $there]}]
        set here $there
    }
    return $total
}

proc leaf_links {members} {
    set same 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        if {[lindex $members $index 2] eq [lindex $members [expr {$index - 1}] 2]} {
            incr same
        }
    }
    return $same
}

# the clock port behind a flop's clock pin, through the tree's buffers
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan reorder: no clock port found behind [$inst getName]"
}

set map [open $reports/scan_chains.txt.new w]
puts $map [format "%-5s %-8s %6s  %-40s %s" chain domain length first last]
set totals [dict create links 0 before 0 after 0 length_before 0 length_after 0]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set in_buffer [$block findInst "scan_in_${chain}_buffer"]
    if {$in_buffer eq "NULL"} {
        error "scan reorder: scan_in_${chain}_buffer not found"
    }
    set start [centre $in_buffer]

    # the chain as stitched: each member with its scan input and leaf net
    set members {}
    set outputs [dict create]
    set net [[$in_buffer findITerm Y] getNet]
    set step [next_on_chain $net 0]
    set head ""
    while {1} {
        if {![llength $step]} {
            error "scan reorder: chain $chain ends without reaching its output"
        }
        lassign $step kind sink input
        if {$kind eq "out"} {
            # A repair buffer on the way out may also drive the last flop's
            # functional loads, so the output path moves only from the first
            # net on from which it serves the chain alone.
            set path [output_path $net 0]
            set index [expr {[llength $path] - 1}]
            while {$index > 0} {
                set feeder [[lindex $path [expr {$index - 1}]] getInst]
                if {[loads [[$feeder findITerm Y] getNet]] != 1} {
                    break
                }
                incr index -1
            }
            set tail [lindex $path $index]
            break
        }
        if {$head eq ""} {
            set head [$input getNet]
        } elseif {$sink ne $input} {
            # a repair buffer on this link stays with the flop that drives it
            dict set outputs [lindex $members end 0] [$input getNet]
        }
        set inst [scan_member $input]
        lappend members [list $inst $input [[[$inst findITerm CLK] getNet] getName]]
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            error "scan reorder: [$inst getName] has no net on QN"
        }
        set step [next_on_chain $net 0]
    }

    # leaf by leaf, nearest first
    set leaves [dict create]
    foreach member $members {
        dict lappend leaves [lindex $member 2] $member
    }
    set ordered {}
    set here $start
    while {[dict size $leaves]} {
        set best ""
        dict for {leaf group} $leaves {
            foreach member $group {
                set apart [distance $here [centre [lindex $member 0]]]
                if {$best eq "" || $apart < $best_apart} {
                    set best $leaf
                    set best_apart $apart
                }
            }
        }
        set group [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $group]} {
            set nearest 0
            set nearest_apart ""
            for {set index 0} {$index < [llength $group]} {incr index} {
                set apart [distance $here [centre [lindex $group $index 0]]]
                if {$nearest_apart eq "" || $apart < $nearest_apart} {
                    set nearest $index
                    set nearest_apart $apart
                }
            }
            set member [lindex $group $nearest]
            set group [lreplace $group $nearest $nearest]
            lappend ordered $member
            set here [centre [lindex $member 0]]
        }
    }

    # never end a chain on a synchronizer's first stage
    if {[string match *stage1_q* [[lindex $ordered end 0] getName]]} {
        for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *stage1_q* [[lindex $ordered $index 0] getName]]} {
                set moved [lindex $ordered $index]
                set ordered [linsert [lreplace $ordered $index $index] end $moved]
                break
            }
        }
    }

    # stitch again: the first input on the chain's head net, each next input
    # on the previous flop's QN or its buffered link, the output path on the
    # last flop's
    foreach member $members {
        [lindex $member 1] disconnect
    }
    $tail disconnect
    set net $head
    foreach member $ordered {
        lassign $member inst input
        $input connect $net
        if {[dict exists $outputs $inst]} {
            set net [dict get $outputs $inst]
        } else {
            set net [[$inst findITerm QN] getNet]
        }
    }
    $tail connect $net

    dict incr totals links [expr {[llength $members] - 1}]
    dict incr totals before [leaf_links $members]
    dict incr totals after [leaf_links $ordered]
    dict set totals length_before [expr {[dict get $totals length_before] + [wire_length $start $members]}]
    dict set totals length_after [expr {[dict get $totals length_after] + [wire_length $start $ordered]}]
    set first [[lindex $ordered 0 0] getName]
    set last [[lindex $ordered end 0] getName]
    puts $map [format "%-5d %-8s %6d  %-40s %s" $chain [clock_domain [lindex $ordered 0 0]] \
        [llength $ordered] $first $last]
}
close $map
file rename -force $reports/scan_chains.txt.new $reports/scan_chains.txt
puts [format "scan reorder: %d links, %d inside one leaf before and %d after; flop-to-flop length %.0f um before, %.0f um after" \
    [dict get $totals links] [dict get $totals before] [dict get $totals after] \
    [microns [dict get $totals length_before]] [microns [dict get $totals length_after]]]
