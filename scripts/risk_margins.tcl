# usage: [DATABASE=X.odb] [SPEF=X.spef] openroad -exit scripts/risk_margins.tcl, with the flow's settings
# Worst setup slack at SS of the paths that the plan names as risks, on the
# final database with its extracted parasitics.

source $::env(FLOW_DIR)/common.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "FAIL input: no file at $file"
        exit 1
    }
}
set ::env(TIMING_CORNERS) SS
read_corners
read_db $database
read_spef -corner SS $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FUNC)

set tables [get_cells u_slot_table.u_table*.u_macro]
set banks [get_cells g_bank*.u_bank.u_ram.u_macro]
set bank_reads [get_pins -of_objects $banks -filter "direction == input && name =~ raddr*"]
set fifo_rows [get_pins u_switch.g_egress*.u_egress_port.g_row*.entry_q*/D]
set room_flags [get_pins u_switch.g_egress*.u_egress_port.room*/CLK]
set table_address [get_pins table_raddr*/D]

set failures 0
set everything [all_registers -data_pins]
foreach {name from to} [list \
    "table read to bank read address" $tables $bank_reads \
    "bank read through the crossbar, to any register" $banks $everything \
    "bank read to a FIFO row" $banks $fifo_rows \
    "stall loop, from the room flags" $room_flags $everything \
    "stall loop, into the table read address" [all_registers -clock_pins] $table_address] {
    if {![llength $from] || ![llength $to]} {
        puts "FAIL margin: $name matches no pin"
        incr failures
        continue
    }
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts "FAIL margin: $name has no constrained path"
        incr failures
        continue
    }
    puts [format "info %-48s setup %7.1f ps  %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
exit [expr {$failures > 0}]
