# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_rad
create_clock -name clk_rad -period 10000 [get_ports clk_rad]
set_clock_uncertainty -setup 60 [get_clocks clk_rad]
set_clock_uncertainty -hold 8 [get_clocks clk_rad]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# shift mode selects the scan inputs, opens every clock gate and takes the resets from their pins
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Through the bypass each reset pin reaches every flop of its domain. The
# tester moves it only between shift bursts, so each keeps a zero delay on its
# own clock and is bounded by half a shift period instead of that clock.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$radio 0 [get_ports rst_rad_n]
set_input_delay {*}$host 0 [get_ports rst_ahb_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_rad_n rst_ahb_n}]
# the tester keeps the reset still around every shift edge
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

# The tester applies and strobes the scan pins within a fifth of a shift period.
set reference [dict create clk_core $core clk_rad $radio hclk $host]
foreach port [get_ports scan_in*] {
    set edge [dict get $reference [chain_clock $port]]
    set_input_delay {*}$edge -max 2000 $port
    set_input_delay {*}$edge -min 0 $port
}
foreach port [get_ports scan_out*] {
    set edge [dict get $reference [chain_clock $port]]
    set_output_delay {*}$edge -max 2000 $port
    set_output_delay {*}$edge -min 0 $port
}

# crossings
# The scan muxes hold the functional inputs of every reset flop off in this
# mode, so only the FIFO rows and the valid bits, which are plain scan flops,
# still cross between clocks.

# A FIFO row is written with its write pointer, which takes two clk_rad edges
# to pass its synchronizer, so one clk_rad period bounds the read of the row.
set_max_delay 2000 -ignore_clock_latency -from [get_pins u_switch.g_egress*.u_egress_port.g_row*.entry_q*/CLK] -to [get_clocks clk_rad]
# rows stay still while the read side can see them
set_false_path -hold -from [get_pins u_switch.g_egress*.u_egress_port.g_row*.entry_q*/CLK] -to [get_clocks clk_rad]

# The valid bits are read on clk_core without a synchronizer. The read-phase
# window keeps every read at least two slot times away from the write of its
# bit, and the clears at a quarantine, a release and a withdrawal come where
# no read selects a changing bit, so one clk_core period bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_pins g_bank*.u_bank.valid_q*/CLK] -to [get_clocks clk_core]
# valid bits stay still while they are read
set_false_path -hold -from [get_pins g_bank*.u_bank.valid_q*/CLK] -to [get_clocks clk_core]
