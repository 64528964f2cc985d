source $::env(FLOW_DIR)/common.tcl

set mode $::env(HOLD_MODE)
load_timed_checkpoint $::env(HOLD_INPUT) $mode
set_dont_use $::env(DONT_USE)
set_dont_use $::env(CTS_LOGIC_DONT_USE)
estimate_parasitics -placement

set summary $reports/5_hold_slack.txt
if {$mode eq [lindex $::env(HOLD_MODES) 0]} {
    file delete $summary
}
slack_summary $summary "$mode mode, before hold repair"

# Hold is repaired at the fast corner with setup held at the slow one. The
# margin covers the difference between placement estimates and extraction.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

slack_summary $summary "$mode mode, after hold repair"
write_db $results/$::env(HOLD_OUTPUT)
