set limit [expr {[info exists ::env(INDUCTION_LIMIT)] ? $::env(INDUCTION_LIMIT) : 80}]

proc elaborate {side} {
    yosys read_verilog $side/xc_grid_timer.v $side/grid_timer_view.v
    yosys hierarchy -check -top grid_timer_view
    yosys select -assert-count 3 xc_grid_timer/o:*
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys check -assert
    yosys rename grid_timer_view $side
}

elaborate gold
yosys design -stash gold
elaborate gate
yosys design -copy-from gold -as gold gold

# miter
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter

# proof from the zero state
# Every flop is on one clock with a synchronous reset, so a model step is a
# clock edge. The mutant's stored bit flips at each edge of slots 0 to 62 and
# reads true again at slot 63, so the induction needs the length of a grid.
# No -seq: with -tempinduct it would leave the first N steps unchecked.
yosys sat -verify -tempinduct -prove trigger 0 -set-init-zero -maxsteps $limit miter
