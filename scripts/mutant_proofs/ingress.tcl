set limit [expr {[info exists ::env(INDUCTION_LIMIT)] ? $::env(INDUCTION_LIMIT) : 8}]

# connections that the view relies on
# Every port drives its own bank alone, and both run on clk_rad and rad_rst_n.
yosys read_verilog -lib gold/fakeregfile_128x64.v gold/ICGx1_ASAP7_75t_L.v
yosys read_verilog {*}[glob gold/xc_*.v gold/halmstad_xc.v]
yosys hierarchy -check -top halmstad_xc
yosys proc
yosys opt_clean
yosys cd halmstad_xc
yosys select -assert-count 8 t:xc_ingress_port
yosys select -assert-count 8 t:xc_slot_bank
yosys select -set write w:bank_wen w:bank_waddr w:bank_wdata w:bank_wvalid w:bank_wclear w:bank_wclear_all w:bank_wclear_address
yosys select -assert-count 7 @write
yosys select -assert-none @write %co w:* %d t:xc_ingress_port t:xc_slot_bank %u %d
yosys select -assert-count 1 t:xc_ingress_port {%ci:+[clk]} t:xc_slot_bank {%ci:+[wclk]} %u t:* %d
yosys select -assert-count 1 t:xc_ingress_port {%ci:+[clk]} t:xc_slot_bank {%ci:+[wclk]} %u w:clk_rad %i
yosys select -assert-count 1 t:xc_ingress_port {%ci:+[rst_n]} t:xc_slot_bank {%ci:+[wrst_n]} %u t:* %d
yosys select -assert-count 1 t:xc_ingress_port {%ci:+[rst_n]} t:xc_slot_bank {%ci:+[wrst_n]} %u w:rad_rst_n %i
yosys cd
yosys design -reset

proc elaborate {side} {
    yosys read_verilog $side/xc_ingress_port.v $side/xc_crc32_64.v $side/xc_event_counter.v
    yosys read_verilog $side/xc_slot_bank.v $side/xc_ram_128x64.v
    yosys read_verilog -lib $side/fakeregfile_128x64.v
    yosys select -assert-count 13 xc_ingress_port/i:*
    yosys select -assert-count 14 xc_ingress_port/o:*
    yosys select -assert-count 12 xc_slot_bank/i:*
    yosys select -assert-count 2 xc_slot_bank/o:*
    yosys proc
    yosys expose xc_ingress_port/w:shadow_left_q
    yosys expose xc_slot_bank/w:valid_q

    yosys read_verilog $side/ingress_view.v
    yosys hierarchy -check -top ingress_view
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys check -assert

    # macro stand-in
    # The write pins of the macro are compared as outputs, and its read data
    # is an input common to both sides, so one write history gives one content.
    yosys select -assert-count 1 t:fakeregfile_128x64
    yosys expose w:u_bank.u_ram.wen w:u_bank.u_ram.waddr w:u_bank.u_ram.wdata w:u_bank.u_ram.wmask
    yosys expose -input w:u_bank.u_ram.rdata
    yosys delete t:fakeregfile_128x64
    yosys opt_clean

    # every register outside the shadow count is compared too
    yosys select -set free w:u_ingress.shadow_left_q w:u_ingress.clear_q w:u_ingress.shadow_slot_q w:u_ingress.shadow_half_q
    yosys select -assert-count 4 @free
    yosys expose -dff {t:$dff} {t:$adff} %u {%x:+[Q]} t:* %d @free %d

    # The clocks stay inputs sampled at every step, so the asynchronous
    # reset can rise and fall between two clock edges.
    yosys clk2fflogic
    yosys rename ingress_view $side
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
