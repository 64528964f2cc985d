source $::env(FLOW_DIR)/common.tcl

load_checkpoint 6_eco.odb

# fill and supplies
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $::env(FINAL_FILL_CELLS) $::env(FLOORPLAN_TAP_CELL)] $results/6_final.v

# The extractor replaces the router's patches with its own view of the wires,
# so it runs only after the database and DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RC_RULES)
write_spef $results/6_final.spef
