# usage: METHOD=reconnect|renew openroad -exit tests/eco_guides.tcl, inside make's
# settings, with RESULTS_DIR holding an eco database (PLACED, default
# 6_eco_placed.odb) and the lists of its new and changed cells (LISTS).
# Prints how many nets on those cells have no global route before and after
# the incremental global router runs on them.
source $::env(FLOW_DIR)/common.tcl

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "6_eco_placed.odb"}]
set lists [expr {[info exists ::env(LISTS)] ? $::env(LISTS) : "6_eco_added.txt 6_eco_changed.txt"}]
set method $::env(METHOD)
load_checkpoint $placed
set_layers
set block [ord::get_db_block]

set cells {}
foreach list $lists {
    set file [open $results/$list]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} {
            lappend cells $name
        }
    }
    close $file
}
set names {}
foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend names [$net getName]
        }
    }
}
set names [lsort -unique $names]

proc unguided {block names} {
    set found {}
    foreach name $names {
        if {[llength [[$block findNet $name] getGuides]] == 0} {
            lappend found $name
        }
    }
    return $found
}
puts "[llength $cells] cells, [llength $names] nets, [llength [unguided $block $names]] without a global route"

# reconnect is what release 1.1's eco stage does, renew what the eco's route does
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$method eq "reconnect"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
    } elseif {$method eq "renew"} {
        set successor [odb::dbNet_create $block "${name}__renewed"]
        $successor setSigType [$net getSigType]
        if {[$net getNonDefaultRule] ne "NULL"} {
            $successor setNonDefaultRule [$net getNonDefaultRule]
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $successor
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $successor
        }
        odb::dbNet_destroy $net
        $successor rename $name
    } else {
        error "METHOD is reconnect or renew, not $method"
    }
}
global_route -end_incremental -verbose
set missing [unguided $block $names]
puts "$method: [llength $missing] nets without a global route after it: [lrange $missing 0 19]"
