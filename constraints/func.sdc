# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_rad
create_clock -name clk_rad -period 2000 [get_ports clk_rad]
set_clock_uncertainty -setup 60 [get_clocks clk_rad]
set_clock_uncertainty -hold 8 [get_clocks clk_rad]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# functional mode keeps the scan muxes, clock gate test enables and reset bypass off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macro has only a typical view, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set radio [at_mean_arrival clk_rad]
set host [at_mean_arrival hclk]

# ingress
set_input_delay {*}$radio -max 800 [get_ports ig_*]
set_input_delay {*}$radio -min 100 [get_ports ig_*]

# egress
set_output_delay {*}$radio -max 900 [get_ports eg_*]
set_output_delay {*}$radio -min 0 [get_ports eg_*]

# ahb
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$host -max 2000 $ahb_inputs
set_input_delay {*}$host -min 0 $ahb_inputs
set_output_delay {*}$host -max 2000 $ahb_outputs
set_output_delay {*}$host -min 0 $ahb_outputs

# resets
# The raw resets assert asynchronously and reach only the two flops of each
# reset synchronizer. Each keeps a zero delay on its own clock and is bounded
# by one clk_core period instead of that clock.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$radio 0 [get_ports rst_rad_n]
set_input_delay {*}$host 0 [get_ports rst_ahb_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_rad_n rst_ahb_n}]
# release is synchronized, so there is no removal check at the pins
set_false_path -hold -from [get_ports {rst_core_n rst_rad_n rst_ahb_n}]

# scan ports
# Each chain stays inside one clock domain, so its pins take the clock of the
# flop at their end of the chain. A pin that reaches no flop yet takes clk_core.
proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
    } else {
        set pins [get_fanin -to $port -flat -startpoints_only -trace_arcs all]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set waiting [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
        for {set step 0} {$step < 64 && [llength $waiting]} {incr step} {
            set waiting [lassign $waiting clock_pin]
            foreach clock [get_property $clock_pin clocks] {
                return [get_name $clock]
            }
            # A clock gate whose test enable is held at 1 stops the clock in
            # the timer, so the search continues at the inputs of its driver.
            foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
                lappend waiting {*}[get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            }
        }
    }
    return clk_core
}

# Functional mode only needs the scan pins steady, so they get a small budget.
set reference [dict create clk_core $core clk_rad $radio hclk $host]
foreach port [get_ports scan_in*] {
    set edge [dict get $reference [chain_clock $port]]
    set_input_delay {*}$edge -max 200 $port
    set_input_delay {*}$edge -min 0 $port
}
foreach port [get_ports scan_out*] {
    set edge [dict get $reference [chain_clock $port]]
    set_output_delay {*}$edge -max 200 $port
    set_output_delay {*}$edge -min 0 $port
}

# crossings from clk_core
# Gray write pointers and the flush, quarantine release, swap and reload levels
# enter two-flop synchronizers. One clk_core period keeps a Gray bus within one source cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins *stage1_q*/D]
# a first synchronizer stage samples at any phase of the source
set_false_path -hold -from [get_clocks clk_core] -to [get_pins *stage1_q*/D]
# A FIFO row is written with its write pointer, which takes two clk_rad edges
# to pass its synchronizer, so one clk_rad period bounds the read of the row.
set_max_delay 2000 -ignore_clock_latency -from [get_pins u_switch.g_egress*.u_egress_port.g_row*.entry_q*/CLK] -to [get_clocks clk_rad]
# rows stay still while the read side can see them
set_false_path -hold -from [get_pins u_switch.g_egress*.u_egress_port.g_row*.entry_q*/CLK] -to [get_clocks clk_rad]
# The core's active index and capacities are held while its reload answer is
# up. hclk samples them after the answer's synchronizer and keeps the sample
# only if the answer is still up a cycle later, so one clk_core period bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {active_idx*/CLK active_cap*/CLK}] -to [get_clocks hclk]
# held reload data
set_false_path -hold -from [get_pins {active_idx*/CLK active_cap*/CLK}] -to [get_clocks hclk]
# The offsets of a quarantine release are held until clk_rad acknowledges
# them, and clk_rad loads them on the synchronized request, so one clk_core period bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_pins release_offset*/CLK] -to [get_clocks clk_rad]
# held release offsets
set_false_path -hold -from [get_pins release_offset*/CLK] -to [get_clocks clk_rad]

# crossings from clk_rad
# Gray read pointers, event counts and timer grid number, and the flush,
# snapshot, release, quarantine and reset levels enter two-flop synchronizers.
# One clk_core period keeps a Gray bus within one source cycle. A Gray bus
# that its domain's reset clears in one step is used on hclk only behind the
# reset level, which takes one stage less.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_rad] -to [get_pins *stage1_q*/D]
# a first synchronizer stage samples at any phase of the source
set_false_path -hold -from [get_clocks clk_rad] -to [get_pins *stage1_q*/D]
# The valid bits are read on clk_core without a synchronizer. The read-phase
# window keeps every read at least two slot times away from the write of its
# bit, and the clears at a quarantine, a release and a withdrawal come where
# no read selects a changing bit, so one clk_core period bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_pins g_bank*.u_bank.valid_q*/CLK] -to [get_clocks clk_core]
# valid bits stay still while they are read
set_false_path -hold -from [get_pins g_bank*.u_bank.valid_q*/CLK] -to [get_clocks clk_core]
# The port status snapshot has no reset and is held while its acknowledge is
# up, and hclk uses it two synchronizer stages later, so one clk_core period bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_control.snapshot*/CLK] -to [get_clocks hclk]
# held snapshot data
set_false_path -hold -from [get_pins u_control.snapshot*/CLK] -to [get_clocks hclk]

# crossings from hclk
# Swap, reload and snapshot requests enter two-flop synchronizers, kept within one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins *stage1_q*/D]
# a first synchronizer stage samples at any phase of the source
set_false_path -hold -from [get_clocks hclk] -to [get_pins *stage1_q*/D]
# The swap grid, standby capacities and offsets and the hclk active copy are
# held while their request or answer is up, and the core takes them two
# synchronizer stages later. An AHB reset clears them with the level, so the
# core uses them only while the level, sampled a cycle later, still shows it.
# One clk_core period bounds them.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {u_control.swap_grid*/CLK u_control.standby_cap*/CLK u_control.standby_offset*/CLK u_control.host_active_*/CLK}] -to [get_clocks clk_core]
# held swap and reload data
set_false_path -hold -from [get_pins {u_control.swap_grid*/CLK u_control.standby_cap*/CLK u_control.standby_offset*/CLK u_control.host_active_*/CLK}] -to [get_clocks clk_core]
