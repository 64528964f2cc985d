set failures 0

proc result {item passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

foreach lib $::env(STD_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
result unmatched_names [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] names or option lists in $::env(FLOW_SDC) match nothing"

utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set findings [regexp -all -inline -line {^.*There (?:are|is) \d+ .*$} $log]
result check_setup [expr {[llength $findings] == 0}] \
    [expr {[llength $findings] ? [join $findings "; "] : "no unconstrained endpoint, port or clock pin"}]

# Every path between the asynchronous clocks must be bounded by a
# set_max_delay and have no hold check.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach launch $clock_names {
    foreach capture $clock_names {
        if {$launch eq $capture} {
            continue
        }
        set timed 0
        foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_path_delay]} {
                incr timed
            }
        }
        set held [llength [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1]]
        result crossing [expr {$timed == 0 && $held == 0}] \
            "$launch to $capture: [expr {$timed ? "paths timed against the clocks" : "setup bounded"}], [expr {$held ? "hold checked" : "no hold check"}]"
    }
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    result macro [expr {[llength $problems] == 0}] \
        "[$inst getName] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]: [expr {[llength $problems] ? [join $problems ", "] : "legal"}]"
}

if {[catch {check_placement} message]} {
    result cell_placement 0 $message
} else {
    result cell_placement 1 "no overlap with macros or other cells, every cell on a row"
}

# supplies
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {[llength $floating] == 0}] \
    [expr {[llength $floating] ? "[llength $floating] unconnected, first [lrange $floating 0 2]" : "every supply pin on a net of its type"}]

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        result grid_$net 0 $message
    } else {
        result grid_$net 1 "every instance reaches the $net grid"
    }
}

exit [expr {$failures > 0}]
