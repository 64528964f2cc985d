set failures 0
set items 0

proc result {item passed detail} {
    puts [format "%-4s %-16s %s" [expr {$passed ? "pass" : "FAIL"}] $item $detail]
    incr ::items
    if {!$passed} {
        incr ::failures
    }
}

proc verdict {} {
    if {$::failures} {
        puts "verdict: FAIL, $::failures of $::items items missed"
        exit 1
    }
    puts "verdict: PASS, $::items items"
    exit 0
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    result database 0 "no database at '[expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]'"
    verdict
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# limits of the specification
set slvt_limit 25.0
set hold_limit 8.0
set target_utilization 52.0
set utilization_band 3.0

# repair_timing -hold names each buffer it adds hold1, hold2 and so on
set hold_pattern [expr {[info exists ::env(HOLD_BUFFER_PATTERN)] ? $::env(HOLD_BUFFER_PATTERN) : {^hold\d+$}}]

# census
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavours [dict create SL 0 L 0 R 0]
set unknown {}
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    # fill and decap hold no logic and stay out of every figure
    if {$signals == 0} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr flavours $flavour
    } elseif {[llength $unknown] < 3} {
        lappend unknown $name
    }
    if {[regexp $hold_pattern [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
}

# vt mix
if {$cells == 0} {
    result vt_mix 0 "no standard cell in the database"
    verdict
}
if {[llength $unknown]} {
    result vt_mix 0 "no threshold flavour in the name of [join $unknown {, }]"
} else {
    set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]
    result vt_mix [expr {$slvt <= $slvt_limit}] [format "SLVT %.1f%% of %d cells, at most %.0f%% (LVT %d, RVT %d, SLVT %d)" \
        $slvt $cells $slvt_limit [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
}

# hold buffers
set hold_share [expr {100.0 * $hold_area / $cell_area}]
result hold_buffers [expr {$hold_share < $hold_limit}] [format "%d buffers matching %s, %.1f of %.1f um2 (%.2f%%), under %.0f%%" \
    $hold_buffers $hold_pattern $hold_area $cell_area $hold_share $hold_limit]

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
    [format "%.1f%% (cells %.1f, taps %.1f, macros %.1f of %.1f um2), planned %.0f%% within %.0f points" \
        $utilization $cell_area $tap_area $macro_area $core_area $target_utilization $utilization_band]

verdict
