source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc read_views {} {
    foreach lib [concat $::env(STD_LIBS) $::env(CTS_LIBS_$::env(LIB_CORNER))] {
        read_liberty $lib
    }
    read_liberty $::env(MACRO_LIB)
}

proc load_checkpoint {name} {
    read_views
    read_db $::env(RESULTS_DIR)/$name
}

proc set_layers {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(ROUTING_SIGNAL_LAYERS) -clock $::env(ROUTING_CLOCK_LAYERS)
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_corners {} {
    define_corners {*}$::env(TIMING_CORNERS)
    foreach corner $::env(TIMING_CORNERS) {
        foreach lib $::env(SEQ_LIBS_$corner) {
            read_liberty -corner $corner $::env(TIMING_LIB_DIR)/[file tail $lib]
        }
        foreach lib [concat $::env(LOGIC_LIBS_$corner) $::env(CTS_LIBS_$corner) $::env(MACRO_LIB)] {
            read_liberty -corner $corner $lib
        }
    }
}

# the constraints measure port budgets from the built tree, so they are read
# after the database and with the tree marked as built
proc load_timed_checkpoint {name mode} {
    read_corners
    read_db $::env(RESULTS_DIR)/$name
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC_[string toupper $mode])
    set_layers
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}

proc slack_summary {file title} {
    set report [open $file a]
    puts $report $title
    puts $report [format "%-8s %10s %12s %10s %12s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
    foreach corner $::env(TIMING_CORNERS) {
        puts $report [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts $report ""
    close $report
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# skew schedule and clock latency
proc latency {pin} {
    return [get_property $pin arrival_max_rise]
}

proc read_schedule {} {
    set entries {}
    set ::scheduled [dict create]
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
            dict set ::scheduled [get_full_name $pin] 1
        }
    }
    close $file
    return $entries
}

proc balanced_latency {clock} {
    set free {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![dict exists $::scheduled [get_full_name $pin]]} {
            lappend free [latency $pin]
        }
    }
    return [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
}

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

proc schedule_report {file entries} {
    set report [open $file w]
    puts $report "latency at $::env(LIB_CORNER) with the late derate, ps"
    puts $report [format "%-72s %-9s %7s %9s %9s %7s" pin clock offset intended achieved error]
    foreach entry $entries {
        lassign $entry pin clock offset
        set intended [expr {[dict get $::balanced $clock] + $offset}]
        set achieved [latency $pin]
        puts $report [format "%-72s %-9s %7d %9.1f %9.1f %7.1f" [get_full_name $pin] $clock $offset \
            $intended $achieved [expr {$achieved - $intended}]]
    }
    close $report
}
