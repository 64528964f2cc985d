set limit [expr {[info exists ::env(INDUCTION_LIMIT)] ? $::env(INDUCTION_LIMIT) : 8}]

proc elaborate {side} {
    yosys read_verilog $side/xc_status_sync.v $side/xc_sync.v
    yosys hierarchy -check -top xc_status_sync
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys check -assert

    # every register but the low count bits of counter 12 is compared too
    yosys select -set free {w:g_count[12].low_q}
    yosys select -assert-count 1 @free
    yosys expose -dff {t:$dff} {t:$adff} %u {%x:+[Q]} t:* %d @free %d

    # The clock stays an input sampled at every step, so the asynchronous
    # reset can rise and fall between two clock edges.
    yosys clk2fflogic
    yosys rename xc_status_sync $side
}

elaborate gold
yosys design -stash gold
elaborate gate
yosys design -copy-from gold -as gold gold

# miter
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter

# proof from the zero state, without -seq, which would leave the first steps unchecked
yosys sat -verify -tempinduct -prove trigger 0 -set-init-zero -maxsteps $limit miter
