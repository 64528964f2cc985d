source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
load_checkpoint $stage.odb
read_sdc $::env(FLOW_SDC)
set_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# area and utilization
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $::env(FLOORPLAN_TAP_CELL)} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [open $reports/${stage}_area.txt w]
puts $summary [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts $summary [format "cells %d, %.1f um2" $cells $cell_area]
puts $summary [format "taps %d, %.1f um2" $taps $tap_area]
puts $summary [format "macros %d, %.1f um2" $macros $macro_area]
puts $summary [format "instances %d" [expr {$cells + $taps + $macros}]]
puts $summary [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary

# setup by clock
set timing [open $reports/${stage}_timing.txt w]
puts $timing "corner $::env(LIB_CORNER), constraints $::env(FLOW_SDC), times in ps"
puts $timing [format "%-10s %10s %12s %10s" clock wns tns failing]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $timing [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
}
puts $timing ""
close $timing

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/${stage}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_timing.txt
check_setup -verbose >> $reports/${stage}_timing.txt
