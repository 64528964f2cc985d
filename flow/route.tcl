source $::env(FLOW_DIR)/common.tcl

load_checkpoint 6_groute.odb
set_layers

detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $reports/6_route_drc.rpt -output_maze $results/6_route_maze.log -verbose 1

if {![design_is_routed -verbose]} {
    error "detailed routing left nets unrouted"
}
write_db $results/6_route.odb
