source $::env(FLOW_DIR)/common.tcl

set mode $::env(REPORT_MODE)
read_corners
read_db $results/6_final.odb
foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_[string toupper $mode])
set block [ord::get_db_block]

set file $reports/6_final_$mode.txt
set report [open $file w]
puts $report "$mode mode, parasitics extracted from the routed wires, times in ps\n"
close $report
slack_summary $file "slack by corner"
report_checks -path_delay max -corner [lindex $::env(TIMING_CORNERS) 0] -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -corner [lindex $::env(TIMING_CORNERS) end] -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

if {$mode ne "func"} {
    exit
}

# clock latency, skew and the schedule
set entries [read_schedule]
set clocks $reports/6_final_clock.txt
file delete $clocks
clock_report $clocks "latency at $::env(LIB_CORNER) with the late derate, ps"
schedule_report $reports/6_final_schedule.txt $entries

# area, utilization, vt mix and hold buffers
set fill_cells $::env(FINAL_FILL_CELLS)
set cell_area 0.0
set cells 0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set holds 0
set flavours [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$name eq $::env(FLOORPLAN_TAP_CELL)} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$name ni $fill_cells} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        regexp {_ASAP7_75t_(\w+)$} $name -> flavour
        dict incr flavours $flavour
        # the repair tool names every hold buffer it inserts hold<n>
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr holds
            set hold_area [expr {$hold_area + $area}]
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set report [open $file a]
puts $report "\narea"
puts $report [format "standard cells %d, %.1f um2 (taps, fill and decap excluded)" $cells $cell_area]
puts $report [format "taps %.1f um2, macros %.1f um2, core %.1f um2" $tap_area $macro_area $core_area]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "hold buffers %d, %.1f um2, %.2f%% of standard-cell area" $holds $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $report "\nthreshold voltage mix"
dict for {flavour count} $flavours {
    puts $report [format "%-5s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# router markers of the last routing, the eco's
set markers 0
set drc [open $reports/6_eco_drc.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc
puts $report "\ndetailed route markers after the eco $markers"
close $report
