set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# inverted enable for the reset flops' muxes
set inverter_master [$db findMaster $::env(SCAN_INVERTER_CELL)]
set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
set scan_disable [odb::dbNet_create $block scan_en_n]
foreach iterm [$inverter getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm connect $scan_enable
    } elseif {[$iterm isOutputSignal]} {
        $iterm connect $scan_disable
    }
}

# swapMaster refuses sdfh for dffhqn because of its two extra pins, so plain
# flops are rebuilt under their own names. the kit has no scan flop with a
# reset, so reset flops get an ao22 mux in front of d instead
set mux_master [$db findMaster $::env(SCAN_MUX_CELL)]
set plain 0
set muxed 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^DFFHQNx(\d)_(.*)$} $master_name -> size suffix]} {
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        incr plain
    } elseif {[string match DFFASRHQN* $master_name]} {
        set data [$inst findITerm D]
        set functional [$data getNet]
        $data disconnect
        set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
        set mux_net [odb::dbNet_create $block "${name}_scan_d"]
        [$mux findITerm A1] connect $functional
        [$mux findITerm A2] connect $scan_disable
        [$mux findITerm B2] connect $scan_enable
        [$mux findITerm Y] connect $mux_net
        $data connect $mux_net
        incr muxed
    }
}

# the rtl ties scan_out low, and the chains drive it once placement has set their order
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    if {$tie eq "NULL"} {
        continue
    }
    $port disconnect
    if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
}

puts $report "scan flops $plain, reset flops with a scan mux $muxed"
