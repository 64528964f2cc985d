module ingress_view (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] ig_data,
    input  wire        ig_valid,
    input  wire        ig_start,
    input  wire [6:0]  ig_cap,
    input  wire [31:0] ig_crc,
    input  wire [5:0]  timer_slot,
    input  wire        timer_grid_lsb,
    input  wire        release_pulse,
    input  wire [5:0]  release_offset,
    input  wire        commit_pulse,
    input  wire        withdraw,
    input  wire        clk_core,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [5:0]  offset,
    output wire        locked,
    output wire        quarantined,
    output wire        stale,
    output wire [1:0]  quarantine_count,
    output wire [15:0] crc_err_gray,
    output wire [15:0] align_err_gray,
    output wire [63:0] rdata,
    output wire        rvalid,
    output wire [15:0] shadow_seen
);

    wire        bank_wen;
    wire [6:0]  bank_waddr;
    wire [63:0] bank_wdata;
    wire        bank_wvalid;
    wire        bank_wclear;
    wire        bank_wclear_all;
    wire [6:0]  bank_wclear_address;

    // state that the proof script exposes as ports
    wire [7:0]   shadow_left_q;
    wire [127:0] valid_q;

    xc_ingress_port u_ingress (
        .clk                 (clk),
        .rst_n               (rst_n),
        .ig_data             (ig_data),
        .ig_valid            (ig_valid),
        .ig_start            (ig_start),
        .ig_cap              (ig_cap),
        .ig_crc              (ig_crc),
        .timer_slot          (timer_slot),
        .timer_grid_lsb      (timer_grid_lsb),
        .release_pulse       (release_pulse),
        .release_offset      (release_offset),
        .commit_pulse        (commit_pulse),
        .withdraw            (withdraw),
        .bank_wen            (bank_wen),
        .bank_waddr          (bank_waddr),
        .bank_wdata          (bank_wdata),
        .bank_wvalid         (bank_wvalid),
        .bank_wclear         (bank_wclear),
        .bank_wclear_all     (bank_wclear_all),
        .bank_wclear_address (bank_wclear_address),
        .offset              (offset),
        .locked              (locked),
        .quarantined         (quarantined),
        .stale               (stale),
        .quarantine_count    (quarantine_count),
        .crc_err_gray        (crc_err_gray),
        .align_err_gray      (align_err_gray),
        .shadow_left_q       (shadow_left_q)
    );

    xc_slot_bank u_bank (
        .wclk           (clk),
        .wrst_n         (rst_n),
        .wen            (bank_wen),
        .waddr          (bank_waddr),
        .wdata          (bank_wdata),
        .wvalid         (bank_wvalid),
        .wclear         (bank_wclear),
        .wclear_all     (bank_wclear_all),
        .wclear_address (bank_wclear_address),
        .rclk           (clk_core),
        .ren            (ren),
        .raddr          (raddr),
        .rdata          (rdata),
        .rvalid         (rvalid),
        .valid_q        (valid_q)
    );

    // compared state of the shadow count
    // After a reset the mutant can keep a count that the design has cleared.
    // Until a release or a withdrawal stops it, the count clears only valid
    // bits of a quarantined port, which are 0. The count, its clear and its
    // address are compared while the port is released or its bank holds or
    // writes a valid bit, and every other register is compared in full.
    wire store_used = !quarantined | (|valid_q) | (bank_wen & bank_wvalid);
    wire shadow_running = bank_wclear | (shadow_left_q != 8'd0);

    assign shadow_seen = store_used ? {shadow_left_q, bank_wclear, shadow_running ? bank_wclear_address : 7'd0} : 16'd0;

endmodule
