source $::env(FLOW_DIR)/common.tcl

set mode $::env(GROUTE_MODE)
load_timed_checkpoint $::env(GROUTE_INPUT) $mode
set_dont_use $::env(DONT_USE)
set_dont_use $::env(CTS_LOGIC_DONT_USE)
set_global_routing_layer_adjustment $::env(ROUTING_SIGNAL_LAYERS) $::env(GROUTE_LAYER_ADJUSTMENT)
set congestion $reports/6_groute_congestion.rpt
set summary $reports/6_groute_slack.txt

# global_route stops with an error while any overflow is left, which fails
# the stage as intended
if {$::env(GROUTE_INPUT) eq "5_hold.odb"} {
    file delete $summary
    pin_access
    global_route -congestion_iterations $::env(GROUTE_CONGESTION_ITERATIONS) -congestion_report_file $congestion -verbose
}

# later passes take the routes from the database
estimate_parasitics -global_routing
slack_summary $summary "$mode mode, global route parasitics, before repair"

# The schedule is judged again on routed estimates, since placement
# estimates misprice the long tap feeds, and the taps still outside the
# tolerance are stepped before any repair.
set entries [read_schedule]
if {$::env(GROUTE_INPUT) eq "5_hold.odb"} {
    set ::schedule_edits [dict create names {} added {} changed {} removed {}]
    schedule_errors $entries
    schedule_report $reports/6_groute_schedule_before.txt $entries
    set log [open $reports/6_groute_schedule_steps.txt w]
    # moves nothing on a legal placement, but sets up the legalizer that
    # insert_buffer calls, which otherwise crashes here
    detailed_placement
    for {set round 0} {$round < $::env(GROUTE_SCHEDULE_ROUNDS)} {incr round} {
        puts $log "round $round"
        set errors [schedule_errors $entries]
        global_route -start_incremental
        set edits [schedule_round $entries $errors $::env(GROUTE_SCHEDULE_TOLERANCE) gdelay $log]
        if {$edits} {
            detailed_placement
        }
        global_route -end_incremental -congestion_report_file $congestion
        estimate_parasitics -global_routing
        if {!$edits} {
            break
        }
    }
    close $log
    slack_summary $summary "$mode mode, global route parasitics, after the schedule steps"
}

# repair on routed estimates, setup in the functional mode only
global_route -start_incremental
if {$mode eq "func"} {
    repair_design -slew_margin $::env(GROUTE_REPAIR_MARGIN) -cap_margin $::env(GROUTE_REPAIR_MARGIN)
    repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
slack_summary $summary "$mode mode, global route parasitics, after repair"
if {$mode eq "func"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_checks.txt
}
schedule_errors $entries
schedule_report $reports/6_groute_schedule.txt $entries
write_db $results/$::env(GROUTE_OUTPUT)
