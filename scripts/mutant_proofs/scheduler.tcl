set limit [expr {[info exists ::env(INDUCTION_LIMIT)] ? $::env(INDUCTION_LIMIT) : 8}]

proc elaborate {side} {
    yosys read_verilog $side/xc_scheduler.v $side/xc_bank_arbiter.v $side/xc_event_counter.v $side/xc_sync.v
    yosys hierarchy -check -top xc_scheduler
    yosys select -assert-count 9 xc_scheduler/i:*
    yosys select -assert-count 20 xc_scheduler/o:*
    yosys proc
    yosys cd xc_scheduler
    yosys expose w:word1_q w:slot_q w:word0_q w:ready_q w:grid_active_q w:tick_pending_q w:word0_valid_q w:below_cap_q w:flush_state_q
    yosys cd

    yosys read_verilog $side/scheduler_view.v
    yosys hierarchy -check -top scheduler_view
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys check -assert

    # every register outside the word 1 path is compared too
    yosys select -set free w:u_scheduler.word1_q w:u_scheduler.slot_q w:u_scheduler.word0_q w:table0_rdata_q w:table1_rdata_q
    yosys select -assert-count 5 @free
    yosys expose -dff {t:$dff} {t:$adff} %u {%x:+[Q]} t:* %d @free %d

    # The clock stays an input sampled at every step, so the asynchronous
    # reset can rise and fall between two clock edges, as it can in scan mode.
    yosys clk2fflogic
    yosys rename scheduler_view $side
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
