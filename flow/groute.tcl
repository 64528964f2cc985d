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
write_db $results/$::env(GROUTE_OUTPUT)
