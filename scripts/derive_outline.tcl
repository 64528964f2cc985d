if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "FAIL outline: no database at '[expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]'"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# targets of the specification
set utilization 52.0
set aspect 1.3

# cells, taps and macros, without fill and decap
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
if {$cell_area == 0 || $macro_area == 0} {
    puts "FAIL outline: no placed cells or macros in $::env(DATABASE)"
    exit 1
}

# both sides rounded up to the floorplan grid
set core_area [expr {($cell_area + $tap_area + $macro_area) / ($utilization / 100.0)}]
set grid_x $::env(FLOORPLAN_GRID_X)
set grid_y $::env(FLOORPLAN_GRID_Y)
set width [expr {ceil(sqrt($core_area * $aspect) / $grid_x - 1e-9) * $grid_x}]
set height [expr {ceil(sqrt($core_area / $aspect) / $grid_y - 1e-9) * $grid_y}]
set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts [format "core at %.0f%%: %.1f um2, %.3f x %.3f um rounded up" $utilization $core_area \
    [expr {sqrt($core_area * $aspect)}] [expr {sqrt($core_area / $aspect)}]]
puts [format "FLOORPLAN_CORE_WIDTH := %.3f" $width]
puts [format "FLOORPLAN_CORE_HEIGHT := %.3f" $height]
puts [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
