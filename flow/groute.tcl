source $::env(FLOW_DIR)/common.tcl

load_timed_checkpoint 5_hold.odb func
set_dont_use $::env(DONT_USE)
set_dont_use $::env(CTS_LOGIC_DONT_USE)
set_global_routing_layer_adjustment $::env(ROUTING_SIGNAL_LAYERS) $::env(GROUTE_LAYER_ADJUSTMENT)

# global_route stops with an error while any overflow is left, which fails
# the stage as intended
set congestion $reports/6_groute_congestion.rpt
pin_access
global_route -congestion_iterations $::env(GROUTE_CONGESTION_ITERATIONS) -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
set summary $reports/6_groute_slack.txt
file delete $summary
slack_summary $summary "func mode, global route parasitics, before repair"

# repair on routed estimates
global_route -start_incremental
repair_design -slew_margin $::env(GROUTE_REPAIR_MARGIN) -cap_margin $::env(GROUTE_REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
slack_summary $summary "func mode, global route parasitics, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_checks.txt
write_db $results/6_groute.odb
