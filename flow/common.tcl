source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc read_views {} {
    foreach lib $::env(STD_LIBS) {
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
        foreach lib [concat $::env(LOGIC_LIBS_$corner) $::env(MACRO_LIB)] {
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
