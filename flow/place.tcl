source $::env(FLOW_DIR)/common.tcl

load_checkpoint 3_pdn.odb
read_sdc $::env(FLOW_SDC)
set_layers
set_dont_use $::env(DONT_USE)
set_dont_use $::env(CTS_LOGIC_DONT_USE)

# the functional constraints hold scan_en and scan_mode at 0, and buffer_ports
# and repair_design skip constant nets, so the case analysis is lifted here.
# the timing report reads the constraints afresh
unset_case_analysis [get_ports {scan_en scan_mode}]

remove_buffers
buffer_ports -buffer_cell $::env(PLACE_BUFFER_CELL)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# repair_tie_fanout gives every load a tie cell of its own, one per reset flop
# here, so each tie cell serves a run of neighbouring loads instead
proc share_tie {tie pin} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set band [dbu $::env(PLACE_TIE_BAND)]
    set net [[$tie findITerm $pin] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
            set box [[$iterm getInst] getBBox]
            set row [expr {([$box yMin] - [$core yMin]) / $band}]
            set position [expr {$row % 2 ? [$core xMax] - [$box xMin] : [$box xMin] - [$core xMin]}]
            lappend loads [list $row $position [$box xMin] [$box yMin] $iterm]
        }
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set name [$tie getName]
    set master [$tie getMaster]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    set fanout $::env(PLACE_TIE_FANOUT)
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set shared [odb::dbInst_create $block $master ${name}_$first]
        set shared_net [odb::dbNet_create $block ${name}_${first}_net]
        [$shared findITerm $pin] connect $shared_net
        set x 0
        set y 0
        foreach load $group {
            [lindex $load 4] connect $shared_net
            incr x [lindex $load 2]
            incr y [lindex $load 3]
        }
        $shared setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $shared setPlacementStatus PLACED
    }
}

foreach tie [list $::env(SYNTH_TIE_HIGH) $::env(SYNTH_TIE_LOW)] {
    foreach inst [instances_of [lindex $tie 0]] {
        share_tie $inst [lindex $tie 1]
    }
}

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_REPAIR_MARGIN) -cap_margin $::env(PLACE_REPAIR_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $results/4_place.odb
