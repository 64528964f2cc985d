source $::env(FLOW_DIR)/common.tcl

read_corners
read_db $results/4_place.odb
set_layers
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# macro clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers, so their pins join the register tree once it is built.
set macro_pins {}
foreach inst [instances_of $::env(MACRO_MASTER)] {
    foreach pin $::env(CTS_MACRO_CLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        lappend macro_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
        $iterm disconnect
    }
}

# trunk from the corner pin to the centre of the macro area
set left {}
set right {}
set bottom {}
set top {}
foreach inst [instances_of $::env(MACRO_MASTER)] {
    set box [$inst getBBox]
    lappend left [$box xMin]
    lappend right [$box xMax]
    lappend bottom [$box yMin]
    lappend top [$box yMax]
}
set centre_x [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$bottom] + [tcl::mathfunc::max {*}$top]) / 2}]

set port [$block findBTerm $::env(CTS_TRUNK_CLOCK)]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set start_x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
set start_y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]

create_ndr -name trunk -width {*2} -spacing {*2}
set trunk_rule [$block findNonDefaultRule trunk]
set port_net [$port getNet]
set sinks [$port_net getITerms]
set net $port_net
set stages $::env(CTS_TRUNK_STAGES)
for {set stage 0} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_TRUNK_CELL)] "$::env(CTS_TRUNK_CLOCK)_trunk_$stage"]
    set trunk_net [odb::dbNet_create $block "$::env(CTS_TRUNK_CLOCK)_trunk_$stage"]
    $trunk_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $trunk_net
    $buffer setLocation [expr {round($start_x + ($centre_x - $start_x) * $stage / double($stages))}] \
        [expr {round($start_y + ($centre_y - $start_y) * $stage / double($stages))}]
    $buffer setPlacementStatus PLACED
    if {$stage > 0} {
        $net setNonDefaultRule $trunk_rule
    }
    set net $trunk_net
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
}
detailed_placement

# tree synthesis
# The tree builder balances gated branches only below a clock source of its
# own, so clk_core is defined at the trunk end while the tree is built and at
# its pin again once the constraints are read.
create_clock -name $::env(CTS_TRUNK_CLOCK) -period 1000 [get_pins [[[driver_of $net] getInst] getName]/Y]
foreach clock {clk_rad hclk} {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
    -repair_clock_nets

# clock tree nets
# Every buffer below a clock pin, the trunk included, drives a net that can
# serve as a tap. Clock gates end the search, so no tap lies behind one.
proc tree_nets {clock} {
    set nets {}
    set waiting [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                # the tree builder leaves dummy loads with open outputs
                if {$output ne "NULL"} {
                    lappend waiting $output
                }
            }
        }
    }
    return $nets
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# tap buffers for the macro clock pins
# A macro clock pin loads 25 fF, so each gets a buffer of its own beside it.
# It starts on the nearest tree net and is moved by the skew schedule.
set tree [dict create]
foreach clock [lsort -unique [lmap entry $macro_pins {lindex $entry 1}]] {
    dict set tree $clock [tree_nets $clock]
}
foreach pin_entry $macro_pins {
    lassign $pin_entry iterm clock
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_tap"
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_TAP_CELL)] $name]
    set tap_net [odb::dbNet_create $block $name]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
    $iterm connect $tap_net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set nearest ""
    foreach net [lrange [dict get $tree $clock] 1 end] {
        set separation [distance [[driver_of $net] getInst] $x $y]
        if {$nearest eq "" || $separation < $closest} {
            set nearest $net
            set closest $separation
        }
    }
    [$buffer findITerm A] connect $nearest
}
detailed_placement

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FUNC)
estimate_parasitics -placement

# schedule entries
proc latency {pin} {
    return [get_property $pin arrival_max_rise]
}

set entries {}
set scheduled [dict create]
set file [open $::env(CTS_SCHEDULE)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] pattern clock offset reason
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        error "skew schedule entry $pattern matches no pin"
    }
    foreach pin $pins {
        lappend entries [list $pin $clock $offset]
        dict set scheduled [get_full_name $pin] 1
    }
}
close $file

# balanced latency and skew before offsets
proc clock_report {file title} {
    set report [open $file a]
    puts $report $title
    puts $report [format "%-9s %7s %9s %9s %9s %7s %9s" clock flops balanced earliest latest skew insertion]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set free {}
        set every {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set value [latency $pin]
            lappend every $value
            if {![dict exists $::scheduled [get_full_name $pin]]} {
                lappend free $value
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
        set earliest [tcl::mathfunc::min {*}$free]
        set latest [tcl::mathfunc::max {*}$free]
        dict set ::balanced $clock $mean
        puts $report [format "%-9s %7d %9.1f %9.1f %9.1f %7.1f %9.1f" $clock [llength $free] \
            $mean $earliest $latest [expr {$latest - $earliest}] [tcl::mathfunc::max {*}$every]]
    }
    puts $report ""
    close $report
}

set clock_file $reports/5_cts_clock.txt
file delete $clock_file
clock_report $clock_file "latency at $::env(LIB_CORNER) with the late derate, ps, before offsets"

# offsets
# Late sinks get a delay buffer on their own leaf net. Early sinks, every
# macro pin and any sink more than the tolerance from its intended latency are
# fed through a tap buffer from the tree net whose arrival, plus the tap
# buffer and its wire, lands nearest the intended latency. Each pass corrects
# that estimate by what the timer then reports.
set tolerance $::env(CTS_OFFSET_TOLERANCE)
set moved {}
foreach entry $entries {
    lassign $entry pin clock offset
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[driver_of [$iterm getNet]] getInst]
    set target [expr {[dict get $balanced $clock] + $offset}]
    dict set intended [get_full_name $pin] $target
    if {[string match *_tap [$driver getName]]} {
        lappend moved [list $pin $clock $driver]
    } elseif {$offset > $tolerance} {
        set name "[[$iterm getInst] getName]_delay"
        foreach cell $::env(CTS_DELAY_CELLS) {
            insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name $name
            estimate_parasitics -placement
            if {[latency $pin] >= $target - $tolerance} {
                break
            }
            remove_buffers [list $name]
        }
    } elseif {$offset < -$tolerance || abs([latency $pin] - $target) > $tolerance} {
        set name "[[$iterm getInst] getName]_tap"
        set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_SINK_TAP_CELL)] $name]
        set tap_net [odb::dbNet_create $block $name]
        $tap_net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $tap_net
        $iterm disconnect
        $iterm connect $tap_net
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        lappend moved [list $pin $clock $buffer]
    }
}
detailed_placement

set candidates [dict create]
foreach clock [dict keys $tree] {
    foreach net [lrange [tree_nets $clock] 1 end] {
        if {![string match *_tap [$net getName]]} {
            dict lappend candidates $clock $net
        }
    }
}
set radius [dbu $::env(CTS_TAP_RADIUS)]
set wire_delay [expr {$::env(CTS_TAP_WIRE_DELAY) / double([dbu 1])}]
for {set pass 0} {$pass < $::env(CTS_TAP_PASSES)} {incr pass} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach clock [dict keys $candidates] {
        foreach net [dict get $candidates $clock] {
            set source [driver_of $net]
            dict set arrivals $net [latency [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"]]
        }
    }
    set settled 1
    foreach move $moved {
        lassign $move pin clock buffer
        set target [dict get $intended [get_full_name $pin]]
        set input [$buffer findITerm A]
        set current [$input getNet]
        if {abs([latency $pin] - $target) <= $tolerance} {
            continue
        }
        set settled 0
        lassign [$buffer getLocation] x y
        set base [expr {[latency $pin] - [dict get $arrivals $current] \
            - $wire_delay * [distance [[driver_of $current] getInst] $x $y]}]
        set best ""
        foreach net [dict get $candidates $clock] {
            set source [[driver_of $net] getInst]
            set separation [distance $source $x $y]
            if {$separation > $radius} {
                continue
            }
            set miss [expr {abs([dict get $arrivals $net] + $base + $wire_delay * $separation - $target)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $net
                set best_miss $miss
            }
        }
        if {$best ne "" && $best ne $current} {
            $input disconnect
            $input connect $best
        }
    }
    if {$settled} {
        break
    }
}
estimate_parasitics -placement

set schedule_report [open $reports/5_cts_schedule.txt w]
puts $schedule_report "latency at $::env(LIB_CORNER) with the late derate, ps"
puts $schedule_report [format "%-72s %-9s %7s %9s %9s %7s" pin clock offset intended achieved error]
foreach entry $entries {
    lassign $entry pin clock offset
    set target [dict get $intended [get_full_name $pin]]
    set achieved [latency $pin]
    puts $schedule_report [format "%-72s %-9s %7d %9.1f %9.1f %7.1f" [get_full_name $pin] $clock $offset \
        $target $achieved [expr {$achieved - $target}]]
}
close $schedule_report
clock_report $clock_file "after offsets"
slack_summary $reports/5_cts_slack.txt "after offsets, before repair"

write_db $results/5_cts_schedule.odb
