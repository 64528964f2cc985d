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

# double width and spacing on the trunk layers only, because a wide wire on
# the lower layers breaks their rectangle-only rule at every jog
set doubled {}
foreach layer $::env(CTS_TRUNK_LAYERS) {
    lappend doubled $layer *2
}
create_ndr -name trunk -width $doubled -spacing $doubled
set trunk_rule [$block findNonDefaultRule trunk]
set port_net [$port getNet]
set sinks [$port_net getITerms]
set net $port_net
set stages $::env(CTS_TRUNK_STAGES)
for {set stage 0} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_TRUNK_CELL)] "$::env(CTS_TRUNK_CLOCK)_trunk_$stage"]
    set trunk_net [odb::dbNet_create $block "net_$::env(CTS_TRUNK_CLOCK)_trunk_$stage"]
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
set_dont_use $::env(CTS_LOGIC_DONT_USE)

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

# where a tree net starts, a buffer or the clock pin itself
proc source_point {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [[$driver getInst] getLocation]
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {max([$core xMin], min([$core xMax], [$box xMin]))}] \
        [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]]
}

# the timer keeps no arrival on a port, so a pin net takes its earliest load
proc source_arrival {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [latency [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
        lappend arrivals [latency [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

proc separation {net x y} {
    lassign [source_point $net] source_x source_y
    return [expr {abs($source_x - $x) + abs($source_y - $y)}]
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
    set tap_net [odb::dbNet_create $block net_$name]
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
set entries [read_schedule]

set clock_file $reports/5_cts_clock.txt
file delete $clock_file
clock_report $clock_file "latency at $::env(LIB_CORNER) with the late derate, ps, before offsets"

# offsets
# Early sinks and every macro pin are fed through a tap buffer beside the sink
# from the tree net whose arrival, plus the tap buffer and its wire, lands
# nearest the intended latency. Each pass corrects that estimate by what the
# timer then reports, and the last passes close the rest by sizing the tap.
set tolerance $::env(CTS_OFFSET_TOLERANCE)
set moved {}
set late {}
foreach entry $entries {
    lassign $entry pin clock offset
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[driver_of [$iterm getNet]] getInst]
    set target [expr {[dict get $balanced $clock] + $offset}]
    dict set intended [get_full_name $pin] $target
    dict set offsets [get_full_name $pin] $offset
    if {[string match *_tap [$driver getName]]} {
        lappend moved [list $pin $clock $driver]
    } elseif {$offset < -$tolerance} {
        set name "[[$iterm getInst] getName]_tap"
        set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_SINK_TAP_CELL)] $name]
        set tap_net [odb::dbNet_create $block net_$name]
        $tap_net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $tap_net
        $iterm disconnect
        $iterm connect $tap_net
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        lappend moved [list $pin $clock $buffer]
    } elseif {$offset > $tolerance} {
        lappend late $pin
    }
}

# late sinks get a delay buffer on their own leaf net
foreach pin $late {
    set name "[[[sta::sta_to_db_pin $pin] getInst] getName]_delay"
    insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins [list $pin] -buffer_name $name -net_name net_$name
}

set candidates [dict create]
foreach clock [dict keys $tree] {
    foreach net [tree_nets $clock] {
        if {![string match *_tap [$net getName]] && ![string match *_delay [$net getName]]} {
            dict lappend candidates $clock $net
        }
    }
}
set radius [dbu $::env(CTS_TAP_RADIUS)]
set reach [dbu $::env(CTS_TAP_REACH)]
set wire_delay [expr {$::env(CTS_TAP_WIRE_DELAY) / double([dbu 1])}]
set feed_delay $::env(CTS_TAP_FEED_DELAY)
set sizes $::env(CTS_TAP_SIZES)

# a tap far from its tree net, or on the clock pin net itself, gets a feed
# buffer at the net, so the tree above sees one small pin instead of the wire
proc needs_feed {net x y} {
    return [expr {[separation $net $x $y] > $::reach || [driver_of $net] eq ""}]
}

proc feed_tap {buffer net} {
    set block [ord::get_db_block]
    set input [$buffer findITerm A]
    set old [$input getNet]
    set feeder [driver_of $old]
    if {$feeder ne "" && [string match *_feed [[$feeder getInst] getName]]} {
        set feed [$feeder getInst]
    } else {
        set feed ""
    }
    lassign [$buffer getLocation] x y
    if {[needs_feed $net $x $y]} {
        if {$feed eq ""} {
            set name "[$buffer getName]_feed"
            set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TAP_FEED_CELL)] $name]
            set feed_net [odb::dbNet_create $block net_$name]
            $feed_net setSigType CLOCK
            [$feed findITerm Y] connect $feed_net
            $input disconnect
            $input connect $feed_net
        }
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $net
        $feed setLocation {*}[source_point $net]
        $feed setPlacementStatus PLACED
    } else {
        $input disconnect
        $input connect $net
        if {$feed ne ""} {
            set feed_net [[$feed findITerm Y] getNet]
            odb::dbInst_destroy $feed
            odb::dbNet_destroy $feed_net
        }
    }
}

proc tap_source {buffer} {
    set net [[$buffer findITerm A] getNet]
    set feeder [driver_of $net]
    if {$feeder ne "" && [string match *_feed [[$feeder getInst] getName]]} {
        set net [[[$feeder getInst] findITerm A] getNet]
    }
    return $net
}

set closest_tap [dict create]
set net_passes $::env(CTS_TAP_PASSES)
for {set pass 0} {$pass < $net_passes + [llength $sizes]} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    foreach clock [dict keys $balanced] {
        dict set balanced $clock [balanced_latency $clock]
    }
    foreach entry $entries {
        lassign $entry pin clock offset
        dict set intended [get_full_name $pin] [expr {[dict get $balanced $clock] + $offset}]
    }
    set arrivals [dict create]
    foreach clock [dict keys $candidates] {
        foreach net [dict get $candidates $clock] {
            dict set arrivals $net [source_arrival $net]
        }
    }
    set settled 1
    foreach move $moved {
        lassign $move pin clock buffer
        set key [get_full_name $pin]
        set error [expr {[latency $pin] - [dict get $intended $key]}]
        if {![dict exists $closest_tap $key] || abs($error) < [lindex [dict get $closest_tap $key] 0]} {
            dict set closest_tap $key [list [expr {abs($error)}] [tap_source $buffer] [[$buffer getMaster] getName]]
        }
        if {abs($error) <= $tolerance} {
            continue
        }
        set settled 0
        if {$pass >= $net_passes} {
            # fine steps by the size of the tap buffer, smaller when early
            set size [lsearch $sizes [[$buffer getMaster] getName]]
            if {$size < 0} {
                continue
            }
            set size [expr {$error < 0 ? min($size + 1, [llength $sizes] - 1) : max($size - 1, 0)}]
            $buffer swapMaster [$db findMaster [lindex $sizes $size]]
            continue
        }
        set current [tap_source $buffer]
        lassign [$buffer getLocation] x y
        set base [expr {[latency $pin] - [dict get $arrivals $current] - $wire_delay * [separation $current $x $y] \
            - ([needs_feed $current $x $y] ? $feed_delay : 0)}]
        set target [dict get $intended [get_full_name $pin]]
        set best ""
        foreach net [dict get $candidates $clock] {
            set apart [separation $net $x $y]
            if {$apart > $radius} {
                continue
            }
            set predicted [expr {[dict get $arrivals $net] + $base + $wire_delay * $apart \
                + ([needs_feed $net $x $y] ? $feed_delay : 0)}]
            if {$best eq "" || abs($predicted - $target) < $best_miss} {
                set best $net
                set best_miss [expr {abs($predicted - $target)}]
            }
        }
        if {$best ne "" && $best ne $current} {
            feed_tap $buffer $best
        }
    }
    if {$settled} {
        break
    }
}

# taps that ended worse than an earlier pass go back to their closest setting
if {!$settled} {
    detailed_placement
    estimate_parasitics -placement
    foreach move $moved {
        lassign $move pin clock buffer
        set key [get_full_name $pin]
        lassign [dict get $closest_tap $key] closest net master
        if {abs([latency $pin] - [dict get $intended $key]) > $closest + $tolerance / 2.0} {
            feed_tap $buffer $net
            $buffer swapMaster [$db findMaster $master]
        }
    }
}
detailed_placement
estimate_parasitics -placement

# taps that no tree net brings within the tolerance
# A small tree such as hclk has no net between its port and its root near
# some macros, so a tap there is either far too early or too late. A tap left
# late moves to the latest tree net that is still early for it, and every tap
# left early then takes delay buffers at its input, one a round, until it
# lands within the tolerance.
foreach clock [dict keys $balanced] {
    dict set balanced $clock [balanced_latency $clock]
}
set arrivals [dict create]
foreach clock [dict keys $candidates] {
    foreach net [dict get $candidates $clock] {
        dict set arrivals $net [source_arrival $net]
    }
}
foreach move $moved {
    lassign $move pin clock buffer
    set target [expr {[dict get $balanced $clock] + [dict get $offsets [get_full_name $pin]]}]
    if {[latency $pin] - $target <= $tolerance} {
        continue
    }
    set current [tap_source $buffer]
    lassign [$buffer getLocation] x y
    set base [expr {[latency $pin] - [dict get $arrivals $current] - $wire_delay * [separation $current $x $y] \
        - ([needs_feed $current $x $y] ? $feed_delay : 0)}]
    set best ""
    foreach net [dict get $candidates $clock] {
        set apart [separation $net $x $y]
        if {$apart > $radius} {
            continue
        }
        set predicted [expr {[dict get $arrivals $net] + $base + $wire_delay * $apart \
            + ([needs_feed $net $x $y] ? $feed_delay : 0)}]
        if {$predicted < $target - $tolerance && ($best eq "" || $predicted > $best_predicted)} {
            set best $net
            set best_predicted $predicted
        }
    }
    if {$best ne ""} {
        feed_tap $buffer $best
    }
}
for {set round 0} {$round < $::env(CTS_TAP_DELAY_LIMIT)} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    foreach clock [dict keys $balanced] {
        dict set balanced $clock [balanced_latency $clock]
    }
    set added 0
    foreach move $moved {
        lassign $move pin clock buffer
        set target [expr {[dict get $balanced $clock] + [dict get $offsets [get_full_name $pin]]}]
        if {[latency $pin] - $target >= -$tolerance} {
            continue
        }
        set name "[$buffer getName]_delay$round"
        insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins [list [get_pins [$buffer getName]/A]] \
            -buffer_name $name -net_name net_$name
        incr added
    }
    if {!$added} {
        break
    }
}
detailed_placement
estimate_parasitics -placement

# sinks without an offset that the tree left beyond the tolerance move to the
# neighbouring leaf net whose registers sit nearest the balanced latency
# A leaf takes sinks only up to the clustering size and a few more. Without
# a limit run09 moved 56 arbiter flops onto one leaf, which then drove 79
# sinks with a clock slew of 142 ps at TT. At the clustering size alone no
# leaf could take a sink, since the tree fills every leaf to it, and run10
# left the room flags of egress 3, 6 and 7 up to 20.5 ps late.
set leaf_limit [expr {$::env(CTS_CLUSTER_SIZE) + $::env(CTS_LEAF_ALLOWANCE)}]
foreach clock [dict keys $balanced] {
    dict set balanced $clock [balanced_latency $clock]
}
set leaf_means [dict create]
foreach clock [dict keys $candidates] {
    foreach net [dict get $candidates $clock] {
        set values {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend values [latency [get_pins "[[$iterm getInst] getName]/CLK"]]
            }
        }
        if {[llength $values]} {
            dict set leaf_means $clock $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
}
set leaf_radius [dbu $::env(CTS_LEAF_RADIUS)]
foreach entry $entries {
    lassign $entry pin clock offset
    set target [expr {[dict get $balanced $clock] + $offset}]
    if {$offset != 0 || abs([latency $pin] - $target) <= $tolerance} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    dict for {net mean} [dict get $leaf_means $clock] {
        if {[separation $net $x $y] > $leaf_radius || [llength [$net getITerms]] > $leaf_limit} {
            continue
        }
        if {$best eq "" || abs($mean - $target) < $best_miss} {
            set best $net
            set best_miss [expr {abs($mean - $target)}]
        }
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $best
    }
}
estimate_parasitics -placement

foreach clock [dict keys $balanced] {
    dict set balanced $clock [balanced_latency $clock]
}
schedule_report $reports/5_cts_schedule.txt $entries
clock_report $clock_file "after offsets"
set summary $reports/5_cts_slack.txt
file delete $summary
slack_summary $summary "func mode, after offsets"

# scan chains in leaf order, before the repairs see their nets; the
# estimate is made again since the links changed under it
source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# setup repair at the slow corner, hold comes in its own stage
repair_design -slew_margin $::env(CTS_REPAIR_MARGIN) -cap_margin $::env(CTS_REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_summary $summary "func mode, after setup repair"

write_db $results/5_cts.odb
