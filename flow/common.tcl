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

# skew schedule correction after the tree
# An early tap gets a delay buffer at its input, and a late one loses such a
# buffer. Sizing a tap or splitting its feed was tried too, judged by
# placement estimates, and made late taps later on routed estimates as often
# as earlier, so a late tap without a delay buffer is only reported.
proc tap_of {pin} {
    set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "" && [string match *_tap [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return ""
}

proc input_driver {inst} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
        return ""
    }
    return [$driver getInst]
}

proc schedule_errors {entries} {
    set errors [dict create]
    foreach clock [lsort -unique [lmap entry $entries {lindex $entry 1}]] {
        dict set ::balanced $clock [balanced_latency $clock]
    }
    foreach entry $entries {
        lassign $entry pin clock offset
        set intended [expr {[dict get $::balanced $clock] + $offset}]
        dict set errors [get_full_name $pin] [expr {[latency $pin] - $intended}]
    }
    return $errors
}

# a buffer's loads go back to its input net
proc drop_buffer {inst} {
    set upstream [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach iterm $loads {
        $iterm connect $upstream
    }
}

# one step for each sink outside the tolerance, returning the number taken
proc schedule_round {entries errors tolerance tag log} {
    set edits 0
    foreach entry $entries {
        set pin [lindex $entry 0]
        set pin_name [get_full_name $pin]
        set error [dict get $errors $pin_name]
        if {abs($error) <= $tolerance} {
            continue
        }
        set tap [tap_of $pin]
        if {$tap eq ""} {
            puts $log [format "%-60s %7.1f ps, not behind a tap" $pin_name $error]
            continue
        }
        set name [$tap getName]
        if {$error < 0} {
            set count [llength [lsearch -all [dict get $::schedule_edits names] ${name}_${tag}*]]
            insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins [list [get_pins $name/A]] \
                -buffer_name ${name}_${tag}$count -net_name net_${name}_${tag}$count
            set delay [input_driver $tap]
            $delay setLocation {*}[$tap getLocation]
            $delay setPlacementStatus PLACED
            set buffer [$delay getName]
            dict lappend ::schedule_edits names $buffer
            dict lappend ::schedule_edits added $buffer
            puts $log [format "%-60s %7.1f ps, delay buffer %s" $pin_name $error $buffer]
            incr edits
            continue
        }
        set feeder [input_driver $tap]
        if {$feeder ne "" && [string match *delay* [$feeder getName]]} {
            set buffer [$feeder getName]
            drop_buffer $feeder
            dict lappend ::schedule_edits changed $name
            puts $log [format "%-60s %7.1f ps, delay buffer %s removed" $pin_name $error $buffer]
            incr edits
            continue
        }
        puts $log [format "%-60s %7.1f ps, late with no delay buffer to remove" $pin_name $error]
    }
    return $edits
}
