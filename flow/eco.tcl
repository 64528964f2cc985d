source $::env(FLOW_DIR)/common.tcl

set step $::env(ECO_STEP)
set summary $reports/6_eco_slack.txt
set added_list $results/6_eco_added.txt
set changed_list $results/6_eco_changed.txt

# parasitics of the routed wires, in a session of their own
# The extractor replaces the router's patches, so its database is never
# written back.
if {$step eq "extract"} {
    read_views
    read_db $results/6_route.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FINAL_RC_RULES)
    write_spef $results/6_route.spef
    if {![file exists $results/6_route.spef]} {
        error "no parasitics were extracted from 6_route.odb"
    }
    file delete $summary $added_list $changed_list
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

if {$step eq "schedule"} {
    read_corners
    read_db $results/$::env(ECO_INPUT)
    foreach corner $::env(TIMING_CORNERS) {
        read_spef -corner $corner $results/6_route.spef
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
        read_spef -corner $corner $results/6_route.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC_[string toupper $step])
    set_layers
    set_dont_use $::env(DONT_USE)
    set_dont_use $::env(CTS_LOGIC_DONT_USE)
    set block [ord::get_db_block]
    slack_summary $summary "$step mode, routed and extracted, before the eco"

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
    detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -output_drc $::reports/6_eco_drc.rpt -verbose 1
    foreach {net rule} $lifted {
        $net setNonDefaultRule $rule
    }
    set report [open $summary a]
    puts $report "eco: tree rules lifted from [expr {[llength $lifted] / 2}] routed nets while the router ran"
    close $report
}

# The router can stop with DRT-1231 on pins beside the new cells, on nets
# that were not changed. Those nets are cleared too and the router runs
# again from the guided database.
if {$step eq "reroute"} {
    load_checkpoint 6_eco_guided.odb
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
    write_db $results/6_eco.odb
    exit
}

# routing of the changed nets
load_checkpoint 6_eco_placed.odb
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
    file copy -force $reports/6_route_drc.rpt $reports/6_eco_drc.rpt
    write_db $results/6_eco.odb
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
write_db $results/6_eco_guided.odb
route_changed_nets $block $summary
if {![design_is_routed -verbose]} {
    error "the eco left nets unrouted"
}
write_db $results/6_eco.odb
