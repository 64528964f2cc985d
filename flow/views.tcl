source $::env(FLOW_DIR)/common.tcl

set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# timing model of one corner
# With several corners loaded, the model of the fast corner takes the slow
# clock-to-output, so every corner is written in its own session.
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
    set ::env(TIMING_CORNERS) $corner
    read_corners
    read_db $::env(VIEWS_DATABASE)
    read_spef $views/${name}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_MODEL_SDC)
    write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
    exit
}

read_views
read_db $::env(VIEWS_DATABASE)

# abstract
# Signals route on M2 to M7 and the straps fill M8 and M9, so every layer the
# block uses is closed to the top apart from its pins.
write_abstract_lef -bloat_occupied_layers $views/$name.lef

# netlist without fill, decap and taps
write_verilog -remove_cells [concat $::env(FINAL_FILL_CELLS) $::env(FLOORPLAN_TAP_CELL)] $views/$name.v

# parasitics
# The extractor rewrites the router's patches, so it runs after the abstract
# and the netlist. ASAP7 has one set of extraction rules, so every corner
# gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RC_RULES)
set corners $::env(TIMING_CORNERS)
set spef $views/${name}_[lindex $corners 0].spef
file delete $spef
write_spef $spef
# write_spef writes nothing for an unrouted database and only says so
if {![file exists $spef]} {
    error "no parasitics were extracted from $::env(VIEWS_DATABASE)"
}
foreach corner [lrange $corners 1 end] {
    file copy -force $spef $views/${name}_$corner.spef
}
