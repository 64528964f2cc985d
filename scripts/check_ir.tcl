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

# limits of the specification
set drop_limit_pct 2.0
set supply_volts 0.7

foreach name {DATABASE POWER_TABLE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        result input 0 "no [string tolower $name] at '[expr {[info exists ::env($name)] ? $::env($name) : ""}]'"
        verdict
    }
}
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "."}]
file mkdir $work

# No Liberty is read, so the solver takes only the table's power and none of
# its own estimate.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet resistance from the platform's wire resistance per micron (kohm) at
# each layer's default width, and each via's resistance per cut. The platform
# gives none for M8 and M9, which take M7's sheet value as copper of the same
# thickness.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc [read $file]
close $file
set dbu [$block getDbUnitsPerMicron]
set sheet [dict create]
foreach {line kind name kohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc] {
    set layer [$tech findLayer $name]
    if {$kind eq "layer"} {
        set ohms [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
    } else {
        set ohms [expr {$kohms * 1000.0}]
    }
    $layer setResistance $ohms
    dict set sheet $name $ohms
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [dict get $sheet M7]
}
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $sheet $name]} {
        result resistance 0 "the platform gives no resistance for $name"
        verdict
    }
}

# power of each instance on the workload, from the sign-off power table
set file [open $::env(POWER_TABLE)]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    result table 0 "unexpected header in $::env(POWER_TABLE): $header"
    verdict
}
# the table names instances without the database's escapes
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set scene [sta::cmd_scene]
set total 0.0
set missing {}
set rows 0
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {![string is double -strict $watts]} {
        result table 0 "unparsed line: $line"
        verdict
    }
    if {![dict exists $by_name $name]} {
        lappend missing $name
        continue
    }
    psm::set_inst_power [dict get $by_name $name] $scene $watts
    set total [expr {$total + $watts}]
    incr rows
}
close $file
result table [expr {[llength $missing] == 0 && $rows > 0}] \
    "$rows instances, [format %.1f [expr {$total * 1e3}]] mW, [llength $missing] not in the database [lrange $missing 0 4]"

# drop on each supply net, fed over its pins on the top supply layer
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
}
foreach net {VDD VSS} {
    file delete $work/$net.voltage.csv
    analyze_power_grid -net $net -source_type FULL -voltage_file $work/$net.voltage.csv
}
# the solver closes its voltage files only when it is cleared
psm::clear_solvers

foreach net {VDD VSS} {
    set voltages $work/$net.voltage.csv
    if {![file exists $voltages]} {
        result drop/$net 0 "no voltage file from the solver"
        continue
    }
    set file [open $voltages]
    gets $file
    set worst ""
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {![string is double -strict $volts]} {
            result drop/$net 0 "unparsed line in $voltages: $line"
            set worst ""
            break
        }
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
            set where "$inst at $x $y"
        }
    }
    close $file
    if {$worst eq ""} {
        result drop/$net 0 "no voltage read from $voltages"
        continue
    }
    set percent [expr {100.0 * $worst / $supply_volts}]
    result drop/$net [expr {$percent <= $drop_limit_pct}] \
        [format "%.2f%% (%.1f mV) at %s, limit %.1f%%" $percent [expr {$worst * 1e3}] $where $drop_limit_pct]
}
verdict
