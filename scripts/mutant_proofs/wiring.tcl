# The views stand for the whole design only if the top connects these
# modules as below. Each check fails the script when the RTL changes that.
yosys read_verilog -lib gold/fakeregfile_128x64.v gold/ICGx1_ASAP7_75t_L.v
yosys read_verilog {*}[glob gold/xc_*.v gold/halmstad_xc.v]
yosys hierarchy -check -top halmstad_xc
yosys proc
yosys opt_clean

# timer grid number, bit 0 alone read
yosys cd halmstad_xc
yosys select -assert-count 1 {c:u_grid_timer}
yosys splitnets -format _ w:timer_grid
yosys select -assert-none w:timer_grid_? w:timer_grid_1? %u w:timer_grid_0 %d %co w:* %d
yosys select -assert-count 8 w:timer_grid_0 %co w:* %d

# table read port between the scheduler and the table macros alone
yosys select -assert-count 1 w:table_ren w:table_raddr %u %co w:* %d
yosys select -assert-count 1 w:table_ren w:table_raddr %u %co c:u_slot_table %i
yosys select -assert-count 1 w:table_rdata %co w:* %d
yosys select -assert-count 1 w:table_rdata %co c:u_switch %i
yosys select -assert-count 1 c:u_slot_table {%ci:+[rclk]} w:clk_core %i
yosys select -assert-count 1 c:u_switch {%ci:+[clk_core]} w:clk_core %i
yosys cd xc_switch
yosys select -assert-count 1 {c:u_scheduler}
yosys select -assert-none w:table_ren w:table_raddr %u %co w:* %d
yosys select -assert-count 1 w:table_ren w:table_raddr %u %ci w:* %d
yosys select -assert-count 1 w:table_rdata %co w:* %d
yosys select -assert-count 1 w:table_rdata %co c:u_scheduler %i
yosys select -assert-count 1 c:u_scheduler {%ci:+[clk]} w:clk_core %i
yosys cd
