source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(STD_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_views
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

# synthesized area
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# Fixed at RTL freeze from a routed run, and until then estimated from the
# synthesized area with allowances for scan, the tree and repair.
set allowance [expr {(1 + $::env(FLOORPLAN_SCAN_ALLOWANCE) / 100.0) * (1 + $::env(FLOORPLAN_TREE_ALLOWANCE) / 100.0)}]
set grid_x $::env(FLOORPLAN_GRID_X)
set grid_y $::env(FLOORPLAN_GRID_Y)
if {$::env(FLOORPLAN_CORE_WIDTH) ne "" && $::env(FLOORPLAN_CORE_HEIGHT) ne ""} {
    set core_width $::env(FLOORPLAN_CORE_WIDTH)
    set core_height $::env(FLOORPLAN_CORE_HEIGHT)
} else {
    set core_area [expr {($cell_area * $allowance + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
    set core_height [expr {ceil(sqrt($core_area / $::env(FLOORPLAN_ASPECT)) / $grid_y) * $grid_y}]
    set core_width [expr {ceil($core_height * $::env(FLOORPLAN_ASPECT) / $grid_x) * $grid_x}]
}
set margin $::env(FLOORPLAN_MARGIN)
initialize_floorplan -site $::env(FLOORPLAN_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

set report [open $reports/floorplan.txt w]
puts $report [format "cells %d, area %.1f um2" $cell_count $cell_area]
puts $report [format "macros %.1f um2" $macro_area]
puts $report [format "allowance for scan, tree and repair %.3f" $allowance]
puts $report [format "core %.3f x %.3f um, utilization %.1f%% planned, %.1f%% now" \
    $core_width $core_height $::env(FLOORPLAN_UTILIZATION) \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros
set banks {}
set tables {}
foreach inst [instances_of $::env(MACRO_MASTER)] {
    regexp {\d+} [$inst getName] index
    if {[string match $::env(FLOORPLAN_TABLE_PATTERN) [$inst getName]]} {
        lappend tables [list $index $inst]
    } else {
        lappend banks [list $index $inst]
    }
}
if {[llength $banks] != 8 || [llength $tables] != 2} {
    error "expected 8 banks and 2 tables of $::env(MACRO_MASTER), found [llength $banks] and [llength $tables]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set tables [lmap entry [lsort -integer -index 0 $tables] {lindex $entry 1}]

# a row runs west to east as banks in MY, R0, MY, R0 and the table in R0.
# the kit puts every pin on the west edge, so each MY and R0 pair faces one
# pin channel, and the table's pins face a channel of their own
set macro_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set channel $::env(FLOORPLAN_PIN_CHANNEL)
set back $::env(FLOORPLAN_BACK_GAP)
set group_width [expr {4 * $macro_width + 2 * $channel + $back}]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set west [expr {$core_lx + round(($core_width - $group_width) / 2 / $grid_x) * $grid_x}]
set offsets [list 0 [expr {$macro_width + $channel}] \
    [expr {2 * $macro_width + $channel + $back}] [expr {3 * $macro_width + 2 * $channel + $back}] \
    [expr {4 * $macro_width + 3 * $channel + $back}]]
set orients {MY R0 MY R0 R0}
foreach row {0 1} y [list [expr {$core_uy - $macro_height}] $core_ly] {
    set members [concat [lrange $banks [expr {4 * $row}] [expr {4 * $row + 3}]] [lindex $tables $row]]
    foreach inst $members offset $offsets orient $orients {
        place_macro -macro_name [$inst getName] -location [list [expr {$west + $offset}] $y] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts $report [format "%-40s %-3s %8.3f %8.3f" [$inst getName] $orient [expr {$west + $offset}] $y]
    }
}

# rows and taps
set halo $::env(FLOORPLAN_HALO)
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) \
    -tapcell_master $::env(FLOORPLAN_TAP_CELL) -endcap_master $::env(FLOORPLAN_TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# pins
proc spread_pins {names side layer low high} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set die [$block getDieArea]
    if {$side in {west east}} {
        set coordinates [$grid getGridY]
        set size {0.2 0.024}
    } else {
        set coordinates [$grid getGridX]
        set size {0.024 0.2}
    }
    set tracks {}
    foreach coordinate $coordinates {
        if {$coordinate >= [dbu $low] && $coordinate <= [dbu $high]} {
            lappend tracks $coordinate
        }
    }
    if {$side in {west east}} {
        set tracks [lreverse $tracks]
    }
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "$count pins do not fit on $side between $low and $high"
    }
    set index 0
    foreach name $names {
        set track [microns [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]]
        switch $side {
            west {set location [list [expr {[microns [$die xMin]] + 0.1}] $track]}
            east {set location [list [expr {[microns [$die xMax]] - 0.1}] $track]}
            north {set location [list $track [expr {[microns [$die yMax]] - 0.1}]]}
            south {set location [list $track [expr {[microns [$die yMin]] + 0.1}]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc port_bits {prefix port} {
    set bits {}
    foreach {field width} {valid 1 start 1 cap 7 crc 32 data 64} {
        for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
            if {$width == 1} {
                lappend bits "${prefix}_${field}\[$port\]"
            } else {
                lappend bits "${prefix}_${field}\[[expr {$width * $port + $bit}]\]"
            }
        }
    }
    return $bits
}

set west_pins {clk_core rst_core_n}
set east_pins {}
for {set port 0} {$port < 8} {incr port} {
    if {$port == 4} {
        lappend west_pins clk_rad rst_rad_n
    }
    lappend west_pins {*}[port_bits ig $port]
    lappend east_pins {*}[port_bits eg $port]
}
set side_layer $::env(FLOORPLAN_PIN_LAYER_WEST_EAST)
spread_pins $west_pins west $side_layer $core_ly $core_uy
spread_pins $east_pins east $side_layer $core_ly $core_uy

set ahb_pins {}
foreach bterm [$block getBTerms] {
    if {[string match ahb_* [$bterm getName]]} {
        lappend ahb_pins [$bterm getName]
    }
}
set ahb_pins [lsort -dictionary $ahb_pins]
set half [expr {[llength $ahb_pins] / 2}]
set north_pins [concat [lrange $ahb_pins 0 [expr {$half - 1}]] hclk rst_ahb_n [lrange $ahb_pins $half end]]
set south_pins {scan_en scan_mode}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pitch $::env(FLOORPLAN_GROUP_PITCH)
set middle [expr {($core_lx + $core_ux) / 2}]
set edge_layer $::env(FLOORPLAN_PIN_LAYER_NORTH_SOUTH)
foreach pins [list $north_pins $south_pins] side {north south} {
    set span [expr {[llength $pins] * $pitch / 2}]
    spread_pins $pins $side $edge_layer [expr {$middle - $span}] [expr {$middle + $span}]
}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place on the outline"
    }
}

source $::env(FLOW_DIR)/scan_insert.tcl

close $report
write_db $results/2_floorplan.odb
