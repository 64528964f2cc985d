source $::env(FLOW_DIR)/common.tcl

set step $::env(CHANGE_STEP)
set summary $reports/6_change_route.txt

proc read_names {path} {
    if {![file exists $path]} {
        error "$path is missing"
    }
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return [lsearch -all -inline -not -exact $names ""]
}

# A net is replaced by a new one of the same name that takes over its pins.
# The incremental global router reroutes only nets whose pins change while
# it runs. Pins taken off and put back on the same net count as no change,
# so a net that was only reconnected kept the guides it had, and a net that
# an earlier session created had none (17 unrouted nets in the 15 ps trial).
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
# clock pin with a spacing marker that no iteration clears. Those rules are
# lifted from routed nets while the router runs and put back after it.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set signature {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
    return $signature
}

proc route_nets {block summary} {
    set lifted {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$net getWire] ne "NULL" && [string match CTS_NDR* [$rule getName]]} {
            lappend lifted $net $rule [wire_signature $net]
            $net setNonDefaultRule NULL
        }
    }
    detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -output_drc $::reports/6_change_drc.rpt -verbose 1

    # clock nets whose wires the router changed while their rule was lifted
    set changed [open $::reports/6_change_clock_nets.txt w]
    puts $changed "net\trule\tentries before\tentries after"
    set count 0
    foreach {net rule signature} $lifted {
        $net setNonDefaultRule $rule
        set now [wire_signature $net]
        if {$now ne $signature} {
            puts $changed "[$net getName]\t[$rule getName]\t[expr {[llength $signature] / 2}]\t[expr {[llength $now] / 2}]"
            incr count
        }
    }
    close $changed
    set report [open $summary a]
    puts $report "tree rules lifted from [expr {[llength $lifted] / 3}] routed clock nets while the router ran, $count of them rerouted"
    close $report
}

proc finish {block summary} {
    if {![design_is_routed -verbose]} {
        error "the eco left nets unrouted"
    }
    set markers [lindex [exec wc -l $::reports/6_change_drc.rpt] 0]
    set report [open $summary a]
    puts $report "every net routed, marker report $markers lines"
    close $report
    write_db $::results/6_eco.odb
}

# routing of every net on a new cell
if {$step eq "route"} {
    load_checkpoint 6_change_placed.odb
    set_layers
    set block [ord::get_db_block]
    set nets {}
    foreach name [read_names $results/6_change_added.txt] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "the added cell $name is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend nets $net
            }
        }
    }
    lassign [renew_nets $block $nets] renewed cleared
    set report [open $summary w]
    puts $report "[llength [read_names $results/6_change_added.txt]] cells added, $renewed nets renewed and globally routed, $cleared of them had wires"
    close $report
    write_db $results/6_change_guided.odb
    route_nets $block $summary
    finish $block $summary
    exit
}

# The router can stop with DRT-1231 on pins beside new cells, on nets that
# were not changed. Those nets are renewed too and the router runs again
# from the guided database.
if {$step eq "reroute"} {
    load_checkpoint 6_change_guided.odb
    set_layers
    set block [ord::get_db_block]
    set file [open $::env(CHANGE_ROUTE_LOG)]
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {
        lappend pins $pin
    }
    close $file
    set nets {}
    foreach pin [lsort -unique $pins] {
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
    puts $report "router stopped with DRT-1231 on [llength [lsort -unique $pins]] pins, $renewed nets renewed ($cleared had wires) and routed again"
    close $report
    route_nets $block $summary
    finish $block $summary
    exit
}

error "unknown CHANGE_STEP $step"
