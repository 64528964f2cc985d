module xc_switch (
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         clk_rad,
    input  wire         rad_rst_n,
    input  wire         scan_en,
    input  wire [15:0]  grid_gray,
    output wire         table_ren,
    output wire [6:0]   table_raddr,
    input  wire [63:0]  table_rdata,
    output wire [7:0]   bank_ren,
    output wire [55:0]  bank_raddr,
    input  wire [511:0] bank_rdata,
    input  wire [7:0]   bank_rvalid,
    // active_idx is used only by the table multiplexer
    input  wire         active_idx,
    input  wire [55:0]  active_cap,
    input  wire [7:0]   source_blocked,
    output wire         grid_begin,
    output wire [15:0]  grid_number,
    output wire [15:0]  grid_now,
    output wire         timer_restart,
    output wire         core_busy,
    output wire [511:0] eg_data,
    output wire [7:0]   eg_valid,
    output wire [7:0]   eg_start,
    output wire [55:0]  eg_cap,
    output wire [255:0] eg_crc,
    output wire [127:0] conflict_gray,
    output wire [15:0]  slip_gray,
    output wire [127:0] underrun_gray,
    output wire         flush_rad
);

    wire flush_core;
    wire flush_req_rad;
    wire flush_ack_rad;
    wire fifo_clear;
    wire issue;
    wire [7:0] room;

    wire        slot_load;
    wire [63:0] slot_select;
    wire [7:0]  slot_second;
    wire [7:0]  slot_idle;
    wire        slot_start;
    wire [55:0] slot_cap;

    xc_scheduler u_scheduler (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .grid_gray     (grid_gray),
        .flush_req_rad (flush_req_rad),
        .flush_ack_rad (flush_ack_rad),
        .flush_core    (flush_core),
        .fifo_clear    (fifo_clear),
        .room          (room),
        .issue         (issue),
        .table_ren     (table_ren),
        .table_raddr   (table_raddr),
        .table_rdata   (table_rdata),
        .active_cap    (active_cap),
        .source_blocked (source_blocked),
        .bank_ren      (bank_ren),
        .bank_raddr    (bank_raddr),
        .slot_load     (slot_load),
        .slot_select   (slot_select),
        .slot_second   (slot_second),
        .slot_idle     (slot_idle),
        .slot_start    (slot_start),
        .slot_cap      (slot_cap),
        .grid_begin    (grid_begin),
        .grid_number   (grid_number),
        .grid_now      (grid_now),
        .timer_restart (timer_restart),
        .core_busy     (core_busy),
        .conflict_gray (conflict_gray),
        .slip_gray     (slip_gray)
    );

    wire [7:0]   fifo_write;
    wire [583:0] fifo_entry;

    xc_crossbar u_crossbar (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .slot_load   (slot_load),
        .slot_select (slot_select),
        .slot_second (slot_second),
        .slot_idle   (slot_idle),
        .slot_start  (slot_start),
        .slot_cap    (slot_cap),
        .bank_rdata  (bank_rdata),
        .bank_rvalid (bank_rvalid),
        .fifo_write  (fifo_write),
        .fifo_entry  (fifo_entry)
    );

    wire       read_clear;
    wire       read_enable;
    wire       grid_decide;
    wire       grid_continue;
    wire       grid_active;
    wire [7:0] grid_ready;

    xc_egress_read u_egress_read (
        .clk           (clk_rad),
        .rst_n         (rad_rst_n),
        .flush_core    (flush_core),
        .flush_req     (flush_req_rad),
        .flush_ack     (flush_ack_rad),
        .grid_ready    (grid_ready),
        .read_clear    (read_clear),
        .read_enable   (read_enable),
        .grid_decide   (grid_decide),
        .grid_continue (grid_continue),
        .grid_active   (grid_active)
    );

    genvar port;

    generate
        for (port = 0; port < 8; port = port + 1) begin : g_egress
            xc_egress_port u_egress_port (
                .clk_core      (clk_core),
                .core_rst_n    (core_rst_n),
                .scan_en       (scan_en),
                .issue         (issue),
                .fifo_clear    (fifo_clear),
                .fifo_write    (fifo_write[port]),
                .fifo_entry    (fifo_entry[73*port +: 73]),
                .room          (room[port]),
                .clk_rad       (clk_rad),
                .rad_rst_n     (rad_rst_n),
                .read_clear    (read_clear),
                .read_enable   (read_enable),
                .grid_decide   (grid_decide),
                .grid_continue (grid_continue),
                .grid_active   (grid_active),
                .grid_ready    (grid_ready[port]),
                .eg_data       (eg_data[64*port +: 64]),
                .eg_valid      (eg_valid[port]),
                .eg_start      (eg_start[port]),
                .eg_cap        (eg_cap[7*port +: 7]),
                .eg_crc        (eg_crc[32*port +: 32]),
                .underrun_gray (underrun_gray[16*port +: 16])
            );
        end
    endgenerate

    // the core's flush as clk_rad sees it, for the ports' release state
    assign flush_rad = read_clear;

endmodule
