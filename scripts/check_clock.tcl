# usage: DATABASE=X.odb [SPEF=X.spef] openroad -exit scripts/check_clock.tcl, with the flow's settings
# SKEW_SCHEDULE (default flow/skew_schedule.tsv) is tab separated, with the
# columns pattern, clock, offset_ps and reason named in its first line. A
# pattern names clock pins as get_pins does. The intended latency is the
# balanced latency plus the offset, or an intended_ps column where there is
# one. The achieved latencies go to ACHIEVED_TABLE (default
# runs/skew_schedule_achieved.tsv).

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set failures 0
set open 0
set items 0

# A miss of an item whose project row stands in signoff/pending (PENDING) is
# reported as open, as the sign-off command does for its own rows. The row
# must go once every item under it passes.
set row_of [dict create schedule skew_schedule]
set pending_rows [dict create]
set judged [dict create]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        set key [lindex [split [string trim $line]] 0]
        if {$key ne "" && [string first : $key] < 0} {
            dict set pending_rows $key 0
        }
    }
    close $handle
}

proc result {item passed detail} {
    incr ::items
    set row [expr {[dict exists $::row_of $item] ? [dict get $::row_of $item] : $item}]
    dict set ::judged $row 1
    if {!$passed && [dict exists $::pending_rows $row]} {
        puts [format "%-4s %-16s %s" open $item "$detail (listed in signoff/pending as $row)"]
        dict incr ::pending_rows $row
        incr ::open
        return
    }
    puts [format "%-4s %-16s %s" [expr {$passed ? "pass" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc verdict {} {
    dict for {row misses} $::pending_rows {
        if {$misses == 0 && [dict exists $::judged $row]} {
            puts [format "%-4s %-16s %s" FAIL $row "every item passes, so its row in signoff/pending must be removed"]
            incr ::failures
        }
    }
    if {$::failures} {
        puts "verdict: FAIL, $::failures of $::items items missed"
        exit 1
    }
    if {$::open} {
        puts "verdict: OPEN, $::open of $::items items missed, each listed in signoff/pending"
        exit 0
    }
    puts "verdict: PASS, $::items items"
    exit 0
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# limits of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0
set schedule_tolerance 15.0
set offset_limit 60.0

# budget of the plan for the balanced clk_core latency
set budget_limit 310.0

set clocks {clk_core clk_rad hclk}
set database [setting DATABASE ""]
set sdc [setting TIMING_SDC_FUNC constraints/func.sdc]
set schedule_file [setting SKEW_SCHEDULE flow/skew_schedule.tsv]
set achieved_file [setting ACHIEVED_TABLE runs/skew_schedule_achieved.tsv]
set spef [setting SPEF ""]

if {![file exists $database]} {
    result database 0 "no database at '$database'"
    verdict
}
read_db $database
set block [ord::get_db_block]

# clock tree
# without a tree the port drives the clock pins itself, and no latency
# measured on that net means anything, so the check stops there
proc is_repeater {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}
set no_tree 0
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        result tree 0 "$clock: no port or no net on it"
        incr no_tree
        continue
    }
    set direct 0
    set repeaters 0
    set waiting [list [$port getNet]]
    set largest 0
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater [$inst getMaster]]} {
                incr repeaters
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
            } else {
                incr sinks
                if {$net eq [$port getNet]} {
                    incr direct
                }
            }
        }
        set largest [expr {max($largest, $sinks)}]
    }
    if {$direct} {
        result tree 0 "$clock: the port drives $direct clock pins directly, no tree is built"
        incr no_tree
    } else {
        result tree 1 "$clock: $repeaters repeaters ahead of the gates and sinks, at most $largest sinks on one net"
    }
}
if {$no_tree} {
    verdict
}

# views and parasitics at ss
set slow {}
foreach lib [concat $::env(STD_LIBS) $::env(CTS_LIBS_SS) [list $::env(MACRO_LIB)]] {
    if {![string match *fakeregfile* $lib] && ![string match *_SS_* [file tail $lib]]} {
        lappend slow [file tail $lib]
    }
    read_liberty $lib
}
if {[llength $slow]} {
    result corner 0 "not slow-corner views: [join $slow {, }]"
    verdict
}

set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CTS_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef eq "" && $routed} {
    # the extraction reaches the timer only through a SPEF file
    set spef [file join [setting WORK build/check_clock] extracted.spef]
    file mkdir [file dirname $spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting FINAL_RC_RULES $::env(PLATFORM_DIR)/rcx_patterns.rules]
    write_spef $spef
}
if {$spef ne ""} {
    if {![file exists $spef]} {
        result parasitics 0 "no SPEF at $spef"
        verdict
    }
    read_spef $spef
    set parasitics "from [file tail $spef]"
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers\.?\n(.*)Found (\d+) partially unannotated drivers\.?\n?(.*)$} \
        $annotation -> listed unannotated partial partly]} {
        result parasitics 0 "report_parasitic_annotation not understood: [string range $annotation 0 200]"
        verdict
    }

    # a driver with nothing to drive needs no parasitics (dummy clock loads,
    # unread macro outputs and unread inputs)
    set missing 0
    set unloaded 0
    foreach name [concat [split [string trim $unannotated] \n] [split [string trim $partly] \n]] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        if {[string first / $name] >= 0} {
            set net [[$block findITerm $name] getNet]
        } else {
            set net [[$block findBTerm $name] getNet]
        }
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    incr loads
                }
            }
        }
        if {$loads} {
            incr missing
        } else {
            incr unloaded
        }
    }
    if {$missing + $unloaded != $listed + $partial} {
        result parasitics 0 "report_parasitic_annotation listed [expr {$missing + $unloaded}] drivers, counted $listed and $partial"
        verdict
    }
    result parasitics [expr {$missing == 0}] \
        "[file tail $spef]: $missing loaded drivers without full parasitics ($unloaded drivers without loads left out)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "info SS views, $sdc, late derate, parasitics $parasitics"

# latency of every sink
# all_registers leaves out the write clock of a macro, so macro pins are
# collected from the instances and sorted by the clock that reaches them
set latency [dict create]
set sinks_of [dict create]
set pin_of [dict create]
set macro_pins {}
set macro_clock [dict create]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_masters} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"] {
        set reaching [get_property $pin clocks]
        if {[llength $reaching]} {
            set name [get_full_name $pin]
            lappend macro_pins $name
            dict set macro_clock $name [get_name [lindex $reaching 0]]
            dict set pin_of $name $pin
        }
    }
}
foreach clock $clocks {
    set names {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {$name ni $macro_pins} {
            lappend names $name
            dict set pin_of $name $pin
        }
    }
    foreach name $macro_pins {
        if {[dict get $macro_clock $name] eq $clock} {
            lappend names $name
        }
    }
    dict set sinks_of $clock $names
    foreach name $names {
        set arrival [get_property [dict get $pin_of $name] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            result latency 0 "$name has no arrival from $clock"
            verdict
        }
        dict set latency $name $arrival
    }
}

proc worst {names {highest 1}} {
    set found [lindex $names 0]
    foreach name $names {
        set value [dict get $::latency $name]
        if {($highest && $value > [dict get $::latency $found]) || (!$highest && $value < [dict get $::latency $found])} {
            set found $name
        }
    }
    return $found
}

# insertion delay
set core_sinks [dict get $sinks_of clk_core]
if {[llength $core_sinks] == 0} {
    result insertion 0 "clk_core reaches no register or macro clock pin"
    verdict
}
set latest [worst $core_sinks]
set earliest [worst $core_sinks 0]
result insertion [expr {[dict get $latency $latest] <= $insertion_limit}] \
    [format "clk_core %.1f ps at most (%s), %.1f ps at least, over %d sinks, limit %.0f ps" \
        [dict get $latency $latest] $latest [dict get $latency $earliest] [llength $core_sinks] $insertion_limit]

# skew schedule
# scheduled sinks leave the skew figure and are judged against the balanced
# latency of the other flops of their clock instead
set entries {}
if {![file exists $schedule_file]} {
    result schedule_file 0 "no skew schedule at $schedule_file"
} else {
    set handle [open $schedule_file]
    set line_number 0
    set columns {}
    while {[gets $handle line] >= 0} {
        incr line_number
        if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
            continue
        }
        set fields [split $line "\t"]
        if {$columns eq ""} {
            set columns $fields
            foreach column {pattern clock offset_ps reason} {
                if {$column ni $columns} {
                    result schedule_file 0 "$schedule_file has no column $column"
                }
            }
            continue
        }
        set entry [dict create intended_ps ""]
        foreach column $columns value $fields {
            dict set entry $column $value
        }
        set intended [dict get $entry intended_ps]
        if {[llength $fields] != [llength $columns] || [dict get $entry clock] ni $clocks
            || ![string is double -strict [dict get $entry offset_ps]]
            || ($intended ne "" && ![string is double -strict $intended])} {
            result schedule_file 0 "$schedule_file line $line_number not understood: $line"
            continue
        }
        lappend entries [list [dict get $entry pattern] [dict get $entry clock] [dict get $entry offset_ps] $intended]
    }
    close $handle
    if {[llength $entries] == 0} {
        result schedule_file 0 "no entry in $schedule_file"
    }
}

# brackets in a pattern are part of the name, as for get_pins
proc matches {pattern name} {
    return [string match [string map {\\ \\\\ \[ \\\[ \] \\\]} $pattern] $name]
}

set scheduled [dict create]
set entry_pins {}
foreach entry $entries {
    lassign $entry pin clock offset intended
    set found {}
    foreach name [dict get $sinks_of $clock] {
        if {[matches $pin $name]} {
            lappend found $name
            dict set scheduled $name 1
        }
    }
    lappend entry_pins $found
}

# skew among the unscheduled flops
set balanced [dict create]
foreach clock $clocks {
    set flops {}
    set total 0.0
    foreach name [dict get $sinks_of $clock] {
        if {$name ni $macro_pins && ![dict exists $scheduled $name]} {
            lappend flops $name
            set total [expr {$total + [dict get $latency $name]}]
        }
    }
    if {[llength $flops] == 0} {
        result skew 0 "$clock has no unscheduled flop"
        continue
    }
    dict set balanced $clock [expr {$total / [llength $flops]}]
    set latest [worst $flops]
    set earliest [worst $flops 0]
    set skew [expr {[dict get $latency $latest] - [dict get $latency $earliest]}]
    result skew [expr {$skew <= $skew_limit}] \
        [format "%s %.1f ps over %d unscheduled flops, %.1f ps (%s) to %.1f ps (%s), mean %.1f ps, limit %.0f ps" \
            $clock $skew [llength $flops] [dict get $latency $earliest] $earliest \
            [dict get $latency $latest] $latest [dict get $balanced $clock] $skew_limit]
}

if {[dict exists $balanced clk_core]} {
    result budget [expr {[dict get $balanced clk_core] <= $budget_limit}] \
        [format "clk_core balanced latency %.1f ps, budget %.0f ps" [dict get $balanced clk_core] $budget_limit]
}

# scheduled sinks
set rows {}
foreach entry $entries found $entry_pins {
    lassign $entry pin clock offset intended
    if {[llength $found] == 0} {
        result schedule_match 0 "$pin on $clock matches no clock pin of $clock"
        continue
    }
    if {![dict exists $balanced $clock]} {
        result schedule_match 0 "$pin: $clock has no balanced latency to compare with"
        continue
    }
    set base [dict get $balanced $clock]
    if {$intended eq ""} {
        set intended [expr {$base + $offset}]
    }
    set achieved_values {}
    foreach name $found {
        set achieved [dict get $latency $name]
        lappend achieved_values $achieved
        lappend rows [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $clock $offset $intended $achieved [expr {$achieved - $base}] $base]
    }
    set low [tcl::mathfunc::min {*}$achieved_values]
    set high [tcl::mathfunc::max {*}$achieved_values]
    set passed [expr {abs($low - $intended) <= $schedule_tolerance && abs($high - $intended) <= $schedule_tolerance
        && abs($low - $base) <= $offset_limit && abs($high - $base) <= $offset_limit}]
    set spread [expr {[llength $found] == 1 ? [format "1 pin at %.1f ps" $low] : [format "%d pins at %.1f to %.1f ps" [llength $found] $low $high]}]
    result schedule $passed [format "%s, %s, intended %.1f within %.0f, balanced %.1f within %.0f" \
        $pin $spread $intended $schedule_tolerance $base $offset_limit]
}

# every sram clock pin scheduled
set unlisted {}
foreach name $macro_pins {
    if {![dict exists $scheduled $name]} {
        lappend unlisted $name
    }
}
result schedule_cover [expr {[llength $unlisted] == 0}] \
    "[expr {[llength $macro_pins] - [llength $unlisted]}] of [llength $macro_pins] SRAM clock pins in the schedule[expr {[llength $unlisted] ? ", missing [lrange $unlisted 0 2]" : ""}]"

if {[llength $rows]} {
    file mkdir [file dirname $achieved_file]
    set table [open $achieved_file w]
    puts $table "# generated by scripts/check_clock.tcl from [file tail $database] and [file tail $schedule_file]: SS views, late derate, parasitics $parasitics"
    puts $table [join {pin clock offset_ps intended_ps achieved_ps achieved_offset_ps balanced_ps} "\t"]
    puts $table [join $rows "\n"]
    close $table
    puts "info achieved latencies written to $achieved_file"
}

verdict
