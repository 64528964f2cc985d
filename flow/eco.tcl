source $::env(FLOW_DIR)/common.tcl

set step $::env(ECO_STEP)
set summary $reports/6_eco_slack.txt

# A pass repairs one routed database (ECO_ROUTED) and keeps its own lists of
# added and changed cells (ECO_LISTS).
set routed [expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "6_route"}]
set lists [expr {[info exists ::env(ECO_LISTS)] ? $::env(ECO_LISTS) : "6_eco"}]
set added_list $results/${lists}_added.txt
set changed_list $results/${lists}_changed.txt

# parasitics of the routed wires, in a session of their own
# The extractor replaces the router's patches, so its database is never
# written back.
if {$step eq "extract"} {
    read_views
    read_db $results/$routed.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FINAL_RC_RULES)
    write_spef $results/$routed.spef
    if {![file exists $results/$routed.spef]} {
        error "no parasitics were extracted from $routed.odb"
    }
    if {$routed eq "6_route"} {
        file delete $summary
    }
    file delete $added_list $changed_list
    exit
}

# scheduled sinks still outside the tolerance on extracted parasitics
# Their steps are judged by the change that placement estimates give, added
# to the extracted error, because the changed nets have no extracted wires.
proc lock_and_legalize {block before} {
    set locked {}
    set reconnected [dict get $::schedule_edits changed]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getName] ni $reconnected && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# a leaf net of the tree itself, driven by a buffer that is neither a tap
# nor a delay buffer
proc is_plain_leaf {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    return [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match *_tap [$inst getName]]
        && ![string match *delay* [$inst getName]]}]
}

# the leaf buffers on the net above each plain leaf that drives a scheduled
# sink, by input pin
proc leaf_sources {entries} {
    set sources [dict create]
    foreach entry $entries {
        set leaf [[sta::sta_to_db_pin [lindex $entry 0]] getNet]
        if {![is_plain_leaf $leaf]} {
            continue
        }
        foreach iterm [[[[[driver_of $leaf] getInst] findITerm A] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [is_plain_leaf $output]} {
                dict set sources "[$inst getName]/A" 1
            }
        }
    }
    return [dict keys $sources]
}

proc source_arrivals {sources} {
    set arrivals [dict create]
    foreach pin $sources {
        dict set arrivals $pin [latency [get_pins $pin]]
    }
    return $arrivals
}

# halves along the longer side until a group spans at most the given length
proc split_by_span {members span} {
    set xs {}
    set ys {}
    foreach entry $members {
        lassign [[[sta::sta_to_db_pin [lindex $entry 0]] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] < 2 || $width + $height <= $span} {
        return [list $members]
    }
    set order [lsort -integer -indices [expr {$width >= $height ? $xs : $ys}]]
    set half [expr {[llength $members] / 2}]
    set first [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $members $index}]
    set second [lmap index [lrange $order $half end] {lindex $members $index}]
    return [concat [split_by_span $first $span] [split_by_span $second $span]]
}

# predicted mean error of a new tap's sinks, the estimate corrected by what
# extraction found at the input of the leaf buffer beside it
proc split_error {tap} {
    lassign $tap buffer anchor group
    set upstream [expr {[dict get $::source_extracted $anchor] - [dict get $::source_estimated $anchor]}]
    set sum 0.0
    foreach entry $group {
        lassign $entry pin clock offset
        if {![dict exists $::balanced_now $clock]} {
            dict set ::balanced_now $clock [expr {[dict get $::balanced_extracted $clock] \
                + [balanced_latency $clock] - [dict get $::balanced_estimated $clock]}]
        }
        set sum [expr {$sum + [latency $pin] + $upstream - [dict get $::balanced_now $clock] - $offset}]
    }
    return [expr {$sum / [llength $group]}]
}

if {$step eq "schedule"} {
    read_corners
    read_db $results/$::env(ECO_INPUT)
    foreach corner $::env(TIMING_CORNERS) {
        read_spef -corner $corner $results/$routed.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC_FUNC)
    set_layers
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set_dont_use $::env(DONT_USE)
    set block [ord::get_db_block]
    set entries [read_schedule]
    set ::schedule_edits [dict create names {} added {} changed {} removed {}]
    set extracted [schedule_errors $entries]
    schedule_report $reports/6_eco_schedule_before.txt $entries
    set leaf_sources [leaf_sources $entries]
    set source_extracted [source_arrivals $leaf_sources]
    set balanced_extracted $::balanced

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set log [open $reports/6_eco_schedule_steps.txt w]
    # moves nothing on a legal placement, but sets up the legalizer that
    # insert_buffer calls
    detailed_placement
    estimate_parasitics -placement
    set estimated [schedule_errors $entries]
    set source_estimated [source_arrivals $leaf_sources]
    set balanced_estimated $::balanced
    set tolerance $::env(ECO_SCHEDULE_TOLERANCE)
    set predicted $extracted
    for {set round 0} {$round < $::env(ECO_SCHEDULE_ROUNDS)} {incr round} {
        puts $log "round $round, errors predicted from the extracted ones"
        set edits [schedule_round $entries $predicted $tolerance edelay $log]
        if {!$edits} {
            break
        }
        lock_and_legalize $block $before
        estimate_parasitics -placement
        set now [schedule_errors $entries]
        foreach name [dict keys $extracted] {
            dict set predicted $name [expr {[dict get $extracted $name] + [dict get $now $name] - [dict get $estimated $name]}]
        }
    }

    # scheduled sinks on a plain leaf outside the leaf tolerance
    # They leave their leaf for a tap of their own, fed from the net above the
    # leaf and placed beside one of that net's leaf buffers, so that its wires
    # keep their shape when it is routed again. Taps placed among their sinks
    # changed that net's route, and the flops of its other leaves came up to
    # 24 ps later. A leaf's sinks within the span share one tap.
    set groups [dict create]
    foreach entry $entries {
        set pin [lindex $entry 0]
        set leaf [[sta::sta_to_db_pin $pin] getNet]
        if {[tap_of $pin] eq "" && [is_plain_leaf $leaf]
            && abs([dict get $predicted [get_full_name $pin]]) > $::env(ECO_LEAF_TOLERANCE)} {
            dict lappend groups [$leaf getName] $entry
        }
    }
    set taps {}
    dict for {leaf_name members} $groups {
        set leaf [$block findNet $leaf_name]
        set parent [[[[driver_of $leaf] getInst] findITerm A] getNet]
        set part 0
        foreach group [split_by_span $members [dbu $::env(ECO_LEAF_SPAN)]] {
            set name "${leaf_name}_split${part}_tap"
            incr part
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_TAP_SIZES) 0]] $name]
            set tap_net [odb::dbNet_create $block net_$name]
            $tap_net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $tap_net
            set x 0
            set y 0
            foreach entry $group {
                set iterm [sta::sta_to_db_pin [lindex $entry 0]]
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
                $iterm disconnect
                $iterm connect $tap_net
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]

            # beside the leaf buffer on that net whose extracted input
            # arrival, with the wire to the sinks, is earliest
            set anchor ""
            foreach iterm [$parent getITerms] {
                set pin "[[$iterm getInst] getName]/A"
                if {![dict exists $source_extracted $pin]} {
                    continue
                }
                lassign [[$iterm getInst] getLocation] anchor_x anchor_y
                set reach [expr {[dict get $source_extracted $pin]
                    + $::env(CTS_TAP_WIRE_DELAY) * [microns [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]]}]
                if {$anchor eq "" || $reach < $earliest} {
                    set anchor $pin
                    set earliest $reach
                    set place [list $anchor_x $anchor_y]
                }
            }
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            lappend taps [list $buffer $anchor $group]
            dict lappend ::schedule_edits names $name
            dict lappend ::schedule_edits added $name
            dict lappend ::schedule_edits changed [[[driver_of $leaf] getInst] getName]
            puts $log [format "%-60s %2d sinks from %s, beside %s" $name [llength $group] $leaf_name $anchor]
        }
    }

    # the largest size is placed first, so that the smaller ones fit where it
    # stands, and each tap keeps the size whose predicted mean error is least
    if {[llength $taps]} {
        lock_and_legalize $block $before
        set best [dict create]
        foreach size $::env(CTS_TAP_SIZES) {
            foreach tap $taps {
                [lindex $tap 0] swapMaster [[ord::get_db] findMaster $size]
            }
            estimate_parasitics -placement
            set ::balanced_now [dict create]
            foreach tap $taps {
                set error [split_error $tap]
                set name [[lindex $tap 0] getName]
                puts $log [format "%-60s %7.1f ps as %s" $name $error $size]
                if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 1])} {
                    dict set best $name [list $size $error]
                }
            }
        }
        foreach tap $taps {
            set buffer [lindex $tap 0]
            $buffer swapMaster [[ord::get_db] findMaster [lindex [dict get $best [$buffer getName]] 0]]
        }
        estimate_parasitics -placement
        set now [schedule_errors $entries]
        foreach name [dict keys $extracted] {
            dict set predicted $name [expr {[dict get $extracted $name] + [dict get $now $name] - [dict get $estimated $name]}]
        }
        set ::balanced_now [dict create]
        foreach tap $taps {
            lassign $tap buffer anchor group
            puts $log [format "%-60s %7.1f ps mean as %s" [$buffer getName] [split_error $tap] [[$buffer getMaster] getName]]
            set upstream [expr {[dict get $source_extracted $anchor] - [dict get $source_estimated $anchor]}]
            foreach entry $group {
                lassign $entry pin clock
                dict set predicted [get_full_name $pin] [expr {[dict get $now [get_full_name $pin]] + $upstream \
                    - [dict get $balanced_extracted $clock] + [dict get $balanced_estimated $clock]}]
            }
        }
    }

    puts $log "predicted after the steps"
    dict for {name error} $predicted {
        puts $log [format "%-60s %7.1f ps" $name $error]
    }
    close $log

    set file [open $added_list a]
    foreach name [dict get $::schedule_edits added] {
        if {[$block findInst $name] ne "NULL"} {
            puts $file $name
        }
    }
    close $file
    set file [open $changed_list a]
    foreach name [lsort -unique [dict get $::schedule_edits changed]] {
        if {[$block findInst $name] ne "NULL"} {
            puts $file $name
        }
    }
    close $file
    write_db $results/$::env(ECO_OUTPUT)
    exit
}

# hold repair in one mode at FF, on extracted parasitics
# Nets that a repair splits lose their wires. Their parasitics stay as
# extracted, which is close for a buffer placed beside its load.
if {$step eq "shift" || $step eq "func"} {
    read_corners
    read_db $results/$::env(ECO_INPUT)
    foreach corner $::env(TIMING_CORNERS) {
        read_spef -corner $corner $results/$routed.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC_[string toupper $step])
    set_layers
    set_dont_use $::env(DONT_USE)
    set_dont_use $::env(CTS_LOGIC_DONT_USE)
    set block [ord::get_db_block]
    slack_summary $summary "$step mode, $routed routed and extracted, before the eco"

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    # The extracted wires slow some edges past the slew limit that global
    # route estimates kept (run09: 12 pins at up to 0.341 ns against 0.32 ns
    # at SS), so the functional pass repairs slew and capacitance first.
    if {$step eq "func"} {
        repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

    # only the new and the resized cells move while they are legalized
    set locked {}
    set added {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[[$inst getMaster] getName] ne [dict get $before $name]} {
            lappend resized $name
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $added] || [llength $resized]} {
        detailed_placement
        check_placement -verbose
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set file [open $added_list a]
    foreach name $added {
        puts $file $name
    }
    close $file
    set file [open $changed_list a]
    foreach name $resized {
        puts $file $name
    }
    close $file
    slack_summary $summary "$step mode, after the eco repair of [llength $added] cells and [llength $resized] resized, routed nets of the old cells"
    write_db $results/$::env(ECO_OUTPUT)
    exit
}

# The incremental global router counts a pin taken off a net and put back as
# no change, so such a net would get no guides. Each changed net is replaced
# by a new net of the same name that takes its pins, which the router routes
# anew, and the stage stops if one of them is left without guides.
proc renew_net {block net} {
    set name [$net getName]
    set had_wire [expr {[$net getWire] ne "NULL"}]
    set successor [odb::dbNet_create $block "${name}__renewed"]
    $successor setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $successor setNonDefaultRule [$net getNonDefaultRule]
    }
    if {[$net isDoNotTouch]} {
        $successor setDoNotTouch 1
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $successor
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $successor
    }
    odb::dbNet_destroy $net
    $successor rename $name
    return $had_wire
}

proc renew_nets {block nets} {
    set names [lsort -unique [lmap net $nets {$net getName}]]
    global_route -start_incremental
    set cleared 0
    foreach name $names {
        incr cleared [renew_net $block [$block findNet $name]]
    }
    global_route -end_incremental
    set unguided {}
    foreach name $names {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            lappend unguided $name
        }
    }
    if {[llength $unguided]} {
        error "[llength $unguided] renewed nets have no global route, among them [lrange $unguided 0 4]"
    }
    return [list [llength $names] $cleared]
}

# The router reads the pin vias of a routed net without their taper flag, so
# on a net under a tree rule (CTS_NDR_*, doubled spacing) it flags every
# clock pin with a spacing marker that no iteration clears (run06: 755 on M1
# and M2). Those rules are lifted from routed nets while the router runs and
# put back after it. They keep the default widths, so no wire changes.
proc lift_tree_rules {block} {
    set lifted {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getWire] ne "NULL" && [string match CTS_NDR* [$rule getName]]} {
            lappend lifted $net $rule
            $net setNonDefaultRule NULL
        }
    }
    return $lifted
}

proc route_changed_nets {block summary} {
    set lifted [lift_tree_rules $block]
    detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -output_drc $::drc_report -verbose 1
    foreach {net rule} $lifted {
        $net setNonDefaultRule $rule
    }
    set report [open $summary a]
    puts $report "eco: tree rules lifted from [expr {[llength $lifted] / 2}] routed nets while the router ran"
    close $report
}

set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_eco.odb"}]
set drc_report $reports/[file rootname $output]_drc.rpt
set guided [file rootname $output]_guided.odb

# The router can stop with DRT-1231 on pins beside the new cells, on nets
# that were not changed. Those nets are cleared too and the router runs
# again from the guided database.
if {$step eq "reroute"} {
    load_checkpoint $guided
    set_layers
    set block [ord::get_db_block]
    set file [open $::env(ECO_ROUTE_LOG)]
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {
        lappend pins $pin
    }
    set pins [lsort -unique $pins]
    close $file
    set nets {}
    foreach pin $pins {
        set divider [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$divider - 1}]]]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin, which the database does not hold"
        }
        set net [[$inst findITerm [string range $pin [expr {$divider + 1}] end]] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "the eco route failed without a pin that lacks access"
    }
    lassign [renew_nets $block $nets] renewed cleared
    set report [open $summary a]
    puts $report "eco: router stopped with DRT-1231 on [llength $pins] pins, $renewed nets renewed ($cleared had wires) and routed again"
    close $report
    route_changed_nets $block $summary
    if {![design_is_routed -verbose]} {
        error "the eco left nets unrouted"
    }
    write_db $results/$output
    exit
}

# routing of the changed nets
load_checkpoint [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_eco_placed.odb"}]
set_layers
set block [ord::get_db_block]
proc read_names {path} {
    if {![file exists $path]} {
        return {}
    }
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return [lsearch -all -inline -not -exact $names ""]
}
set added [read_names $added_list]
set changed [read_names $changed_list]
set report [open $summary a]
if {![llength $added] && ![llength $changed]} {
    # nothing to repair, the routed database stands as it is
    puts $report "eco: no cell added or changed, routing unchanged"
    close $report
    file copy -force $reports/${routed}_drc.rpt $drc_report
    write_db $results/$output
    exit
}

# Every net on a new, resized or reconnected cell is renewed and routed
# again. The repair sessions ran without the global router.
set nets {}
foreach name [lsort -unique [concat $added $changed]] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
}
lassign [renew_nets $block $nets] renewed cleared
puts $report "eco: [llength $added] cells added, [llength $changed] changed, $renewed nets renewed ($cleared had wires)"
close $report
write_db $results/$guided
route_changed_nets $block $summary
if {![design_is_routed -verbose]} {
    error "the eco left nets unrouted"
}
write_db $results/$output
