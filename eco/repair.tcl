source $::env(FLOW_DIR)/common.tcl

set mode $::env(CHANGE_MODE)
set summary $reports/6_change_slack.txt

# parasitics of the start database, in a session of their own, since the
# extractor replaces the router's patches
if {$mode eq "extract"} {
    read_views
    read_db $::env(CHANGE_START)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FINAL_RC_RULES)
    write_spef $results/6_change_start.spef
    if {![file exists $results/6_change_start.spef]} {
        error "no parasitics were extracted from $::env(CHANGE_START)"
    }
    file delete $summary $results/6_change_added.txt
    exit
}

# timing at SS and FF on the start database's extracted wires
# The new nets have no parasitics yet. They are short, and each new gate
# only adds delay to a path, so hold can only gain from them.
read_corners
read_db $results/$::env(CHANGE_INPUT)
foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $results/6_change_start.spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_[string toupper $mode])
set_layers
set_dont_use $::env(DONT_USE)
set_dont_use $::env(CTS_LOGIC_DONT_USE)
set block [ord::get_db_block]
slack_summary $summary "$mode mode, after the edit"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# setup, only where the change made a miss
# The start cells keep their sizes, so the repair works on the new gates
# and buffers alone.
set slow [lindex $::env(TIMING_CORNERS) 0]
if {[sta::worst_slack -max -corner $slow] < 0} {
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells eco_*]
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
    unset_dont_touch [get_cells *]
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

# only the new cells move while they are legalized
set locked {}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added]} {
    detailed_placement
    check_placement -verbose
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set file [open $results/6_change_added.txt a]
foreach name $added {
    puts $file $name
}
close $file
slack_summary $summary "$mode mode, after the repair of [llength $added] cells"
write_db $results/$::env(CHANGE_OUTPUT)
