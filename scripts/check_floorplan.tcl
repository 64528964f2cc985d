set failures 0

# A miss listed in signoff/pending under the item's own name (a project row,
# without a colon) is reported as open and lets the check pass, as the sign-off
# command does for its own rows. A listed item that passes fails, since its
# row must then be removed.
set listed [dict create]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {$key ne "" && [string first : $key] < 0} {
            dict set listed $key 1
        }
    }
    close $handle
}

proc result {item passed detail} {
    if {[dict exists $::listed $item]} {
        if {$passed} {
            puts [format "%-4s %-20s %s" FAIL $item "$detail; it passes, so its row in signoff/pending must be removed"]
            incr ::failures
        } else {
            puts [format "%-4s %-20s %s" open $item "$detail (listed in signoff/pending)"]
        }
        return
    }
    puts [format "%-4s %-20s %s" [expr {$passed ? "pass" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# targets of the plan
set target_utilization 52.0
set utilization_band 3.0
set target_aspect 1.3
set target_chains 16
set signal_layers {M2 M7}
set macro_orients {R0 MY}

# outline, counting taps and every cell but fill and decap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns $core_width] * [microns $core_height]}]

# Before the tree is built the tree and repair allowance of the flow is added
# to the cells, so the figure is the one the routed block will reach.
set clock_loads [llength [[[$block findBTerm clk_core] getNet] getITerms]]
set projected [expr {$clock_loads > 4}]
set allowance [expr {$projected ? 1 + $::env(FLOORPLAN_TREE_ALLOWANCE) / 100.0 : 1.0}]
set utilization [expr {100.0 * ($cell_area * $allowance + $macro_area) / $core_area}]
result utilization_plan [expr {$::env(FLOORPLAN_UTILIZATION) == $target_utilization}] \
    "flow plans $::env(FLOORPLAN_UTILIZATION)%"
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
    [format "%.1f%% %s (cells %.0f um2, macros %.0f um2, core %.0f um2), band %.0f to %.0f%%" \
        $utilization [expr {$projected ? "with the tree allowance" : "measured"}] \
        $cell_area $macro_area $core_area \
        [expr {$target_utilization - $utilization_band}] [expr {$target_utilization + $utilization_band}]]

set aspect [expr {double($core_width) / $core_height}]
result aspect [expr {abs($aspect - $target_aspect) <= 0.02}] \
    [format "core %s x %s um, %.3f wide to tall" [microns $core_width] [microns $core_height] $aspect]

# macros
set halo [expr {round($::env(FLOORPLAN_HALO) * [$block getDbUnitsPerMicron])}]
set keep_out {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_out [list $inst [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $keep_out {
        lassign $zone macro x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            dict lappend intruders [$macro getName] [$inst getName]
        }
    }
}
foreach inst $macros {
    set name [$inst getName]
    set inside [expr {[dict exists $intruders $name] ? [dict get $intruders $name] : {}}]
    result keep_out [expr {[llength $inside] == 0}] \
        "$name, $::env(FLOORPLAN_HALO) um halo: [expr {[llength $inside] ? "[llength $inside] cells inside, first [lindex $inside 0]" : "clear"}]"
}

foreach inst $macros {
    set orient [$inst getOrient]
    result orientation [expr {$orient in $macro_orients}] "[$inst getName] $orient"
}

# Each row runs west to east as MY, R0, MY, R0 banks and an R0 table, banks
# 0 to 3 flush with the north core edge and 4 to 7 with the south edge.
set channel [expr {round($::env(FLOORPLAN_PIN_CHANNEL) * [$block getDbUnitsPerMicron])}]
set by_role [dict create]
foreach inst $macros {
    if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set by_role bank$index $inst
    } elseif {[regexp {u_table(\d+)} [$inst getName] -> index]} {
        dict set by_role table$index $inst
    }
}
foreach row {north south} first {0 4} edge [list [$core yMax] [$core yMin]] table_index {0 1} {
    set members {}
    foreach role [list bank$first bank[expr {$first + 1}] bank[expr {$first + 2}] bank[expr {$first + 3}] table$table_index] {
        lappend members [expr {[dict exists $by_role $role] ? [dict get $by_role $role] : "NULL"}]
    }
    set problems {}
    set previous ""
    foreach inst $members orient {MY R0 MY R0 R0} {
        if {$inst eq "NULL"} {
            lappend problems "a macro is missing"
            continue
        }
        set box [$inst getBBox]
        if {($row eq "north" && [$box yMax] != $edge) || ($row eq "south" && [$box yMin] != $edge)} {
            lappend problems "[$inst getName] off the $row edge"
        }
        if {[$inst getOrient] ne $orient} {
            lappend problems "[$inst getName] is [$inst getOrient], planned $orient"
        }
        if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
            lappend problems "[$inst getName] not east of [$previous getName]"
        }
        if {$previous ne "" && [$previous getOrient] eq "MY" && $orient eq "R0"
            && [$box xMin] - [[$previous getBBox] xMax] != $channel} {
            lappend problems "pin channel west of [$inst getName] is [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]] um"
        }
        set previous $inst
    }
    result macro_row [expr {[llength $problems] == 0}] \
        "$row: [expr {[llength $problems] ? [join $problems ", "] : "banks $first to [expr {$first + 3}] and table $table_index as planned"}]"
}

# pins
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}

proc centre {bterm axis} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

set groups {
    ingress {west ig_*}
    egress {east eg_*}
    ahb {north ahb_*}
    scan {south scan_*}
    radio_clock {west clk_rad rst_rad_n}
    host_clock {north hclk rst_ahb_n}
    core_clock {{west north} clk_core rst_core_n}
}
dict for {group entry} $groups {
    set sides [lindex $entry 0]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern [lrange $entry 1 end] {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} {
            continue
        }
        incr count
        if {[llength [$bterm getBPins]] == 0} {
            lappend wrong "$name unplaced"
        } elseif {[side_of $bterm] ni $sides} {
            lappend wrong "$name on [side_of $bterm]"
        }
    }
    result pin_side [expr {$count > 0 && [llength $wrong] == 0}] \
        "$group, $count pins on [join $sides " or "]: [expr {[llength $wrong] ? "[llength $wrong] wrong, first [lindex $wrong 0]" : "all"}]"
}

# The core clock enters at the northwest corner, and the radio and host
# clocks at the middle of their edges.
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
foreach name {clk_core clk_rad hclk} {
    set bterm [$block findBTerm $name]
    set x [expr {double([centre $bterm x] - [$die xMin]) / $die_width}]
    set y [expr {double([centre $bterm y] - [$die yMin]) / $die_height}]
    switch $name {
        clk_core {set placed [expr {($x < 0.01 && $y > 0.9) || ($y > 0.99 && $x < 0.1)}]}
        clk_rad {set placed [expr {$x < 0.01 && abs($y - 0.5) < 0.1}]}
        hclk {set placed [expr {$y > 0.99 && abs($x - 0.5) < 0.1}]}
    }
    result clock_pin $placed [format "%s at %.2f of the width and %.2f of the height" $name $x $y]
}

# Port 0 sits at the north end of each side edge.
proc port_of {name} {
    if {![regexp {^(?:ig|eg)_(data|valid|start|cap|crc)\[(\d+)\]$} $name -> field bit]} {
        return -1
    }
    return [expr {$bit / [dict get {data 64 valid 1 start 1 cap 7 crc 32} $field]}]
}
foreach prefix {ig eg} {
    set low [dict create]
    set high [dict create]
    foreach bterm [$block getBTerms] {
        set port [port_of [$bterm getName]]
        if {$port < 0 || [llength [$bterm getBPins]] == 0} {
            continue
        }
        if {![string match ${prefix}_* [$bterm getName]]} {
            continue
        }
        set y [centre $bterm y]
        if {![dict exists $low $port] || $y < [dict get $low $port]} {
            dict set low $port $y
        }
        if {![dict exists $high $port] || $y > [dict get $high $port]} {
            dict set high $port $y
        }
    }
    set misplaced {}
    for {set port 1} {$port < 8} {incr port} {
        if {![dict exists $high $port] || ![dict exists $low [expr {$port - 1}]]
            || [dict get $high $port] >= [dict get $low [expr {$port - 1}]]} {
            lappend misplaced $port
        }
    }
    result pin_order [expr {[llength $misplaced] == 0}] \
        "${prefix}_ ports 0 to 7 from north to south[expr {[llength $misplaced] ? ", out of order: $misplaced" : ""}]"
}

# layers
set layer_numbers [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_numbers [$layer getName] [$layer getRoutingLevel]
    }
}
proc within {range layer} {
    lassign [split $range -] bottom top
    set level [dict get $::layer_numbers $layer]
    return [expr {$level >= [dict get $::layer_numbers $bottom] && $level <= [dict get $::layer_numbers $top]}]
}
set planned [join $signal_layers -]
result routing_layers [expr {$::env(ROUTING_SIGNAL_LAYERS) eq $planned}] \
    "signals on $::env(ROUTING_SIGNAL_LAYERS), planned $planned"
set clock_bottom [lindex [split $::env(ROUTING_CLOCK_LAYERS) -] 0]
set clock_top [lindex [split $::env(ROUTING_CLOCK_LAYERS) -] 1]
result clock_layers [expr {[within $planned $clock_bottom] && [within $planned $clock_top]}] \
    "clocks on $::env(ROUTING_CLOCK_LAYERS), inside $planned"

set outside {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![within $planned [[$box getTechLayer] getName]]} {
                lappend outside [$bterm getName]
            }
        }
    }
}
result pin_layers [expr {[llength $outside] == 0}] \
    "signal pins inside $planned[expr {[llength $outside] ? ", outside: [lrange $outside 0 2]" : ""}]"

set wired 0
set stray {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr wired
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != 12} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ![within $planned [$layer getName]]} {
            lappend stray [$net getName]
            break
        }
    }
}
result wire_layers [expr {[llength $stray] == 0}] \
    [expr {$wired ? "$wired routed nets, [llength $stray] outside $planned" : "no signal net is routed yet"}]

# scan chains
proc clock_source {iterm} {
    set seen 0
    while {$iterm ne "NULL" && [incr seen] < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan inputs reachable from a net through repeaters: a flop's SI, a
# reset flop's mux input B1, or a scan_out port.
proc chain_successors {net} {
    set found {}
    set waiting [list $net]
    set visited [dict create]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
                set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
                if {$flop ne "NULL"} {
                    lappend found [list flop $flop]
                }
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || ([string match DFFASRHQN* $master] && [$block findInst "[$inst getName]_scan_mux"] ne "NULL")} {
        incr scan_flops
    }
}

set chained 0
set lengths [dict create]
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    incr chain_count
    set net [$bterm getNet]
    set length 0
    set domains {}
    set end ""
    set problem ""
    set last ""
    while {$net ne "NULL" && $problem eq ""} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            set problem "[llength $next] successors after [expr {$last eq "" ? "the input" : [$last getName]}]"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        set last $object
        set domain [clock_source [$object findITerm CLK]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set net [[$object findITerm QN] getNet]
        if {$length > 100000} {
            set problem "no end"
        }
    }
    incr chained $length
    if {$problem eq "" && $end ne "scan_out\[$chain\]"} {
        set problem "ends at '$end'"
    }
    if {$problem eq "" && [llength $domains] != 1} {
        set problem "crosses domains $domains"
    }
    if {$problem eq "" && [string match *stage1_q* [$last getName]]} {
        set problem "ends on the synchronizer stage [$last getName]"
    }
    if {[llength $domains] == 1} {
        dict lappend lengths [lindex $domains 0] $length
    }
    result scan_chain [expr {$problem eq ""}] \
        "$chain: $length flops on [join $domains ,][expr {$problem eq "" ? "" : ", $problem"}]"
}
result scan_chains [expr {$chain_count == $target_chains && $::env(SCAN_CHAINS) == $target_chains}] \
    "$chain_count chains, $::env(SCAN_CHAINS) in the flow, planned $target_chains"
result scan_cover [expr {$chained == $scan_flops && $scan_flops > 0}] \
    "$chained of $scan_flops scan flops on a chain"
dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    result scan_balance [expr {$spread <= 1}] "$domain: [llength $counts] chains of $counts flops"
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures > 0}]
