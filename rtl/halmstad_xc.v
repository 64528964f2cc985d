module halmstad_xc (
    input  wire         clk_core,
    input  wire         clk_rad,
    input  wire         hclk,
    input  wire         rst_core_n,
    input  wire         rst_rad_n,
    input  wire         rst_ahb_n,

    input  wire [511:0] ig_data,
    input  wire [7:0]   ig_valid,
    input  wire [7:0]   ig_start,
    input  wire [55:0]  ig_cap,
    input  wire [255:0] ig_crc,

    output wire [511:0] eg_data,
    output wire [7:0]   eg_valid,
    output wire [7:0]   eg_start,
    output wire [55:0]  eg_cap,
    output wire [255:0] eg_crc,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_irq,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // reset synchronizers
    wire core_rst_n;
    wire rad_rst_n;
    wire ahb_rst_n;

    xc_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    xc_reset_sync u_rad_reset_sync (
        .clk       (clk_rad),
        .rst_in_n  (rst_rad_n),
        .scan_mode (scan_mode),
        .rst_out_n (rad_rst_n)
    );

    xc_reset_sync u_ahb_reset_sync (
        .clk       (hclk),
        .rst_in_n  (rst_ahb_n),
        .scan_mode (scan_mode),
        .rst_out_n (ahb_rst_n)
    );

    // grid timer
    wire [5:0]  timer_slot;
    wire [15:0] timer_grid;
    wire [15:0] timer_grid_gray;

    xc_grid_timer u_grid_timer (
        .clk       (clk_rad),
        .rst_n     (rad_rst_n),
        .slot      (timer_slot),
        .grid      (timer_grid),
        .grid_gray (timer_grid_gray)
    );

    // quarantine release into clk_rad
    wire        quarantine_release;
    wire [47:0] release_offset;
    wire        release_seen;
    reg         release_seen_q;
    reg         release_pulse_q;
    reg  [47:0] expected_offset_q;

    // The synchronizer and the previous value both reset to high, so a request
    // that is already up when a rad reset ends is not taken as a new one and
    // the reset leaves every port quarantined.
    xc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_release_sync (
        .clk   (clk_rad),
        .rst_n (rad_rst_n),
        .d     (quarantine_release),
        .q     (release_seen)
    );

    wire release_rise = release_seen & !release_seen_q;

    always @(posedge clk_rad or negedge rad_rst_n) begin
        if (!rad_rst_n) begin
            release_seen_q <= 1'b1;
            release_pulse_q <= 1'b0;
        end else begin
            release_seen_q <= release_seen;
            release_pulse_q <= release_rise;
        end
    end

    // release commit into clk_rad, four-phase like the release
    wire        release_commit;
    wire        commit_seen;
    reg         commit_seen_q;
    reg         commit_pulse_q;

    xc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_commit_sync (
        .clk   (clk_rad),
        .rst_n (rad_rst_n),
        .d     (release_commit),
        .q     (commit_seen)
    );

    always @(posedge clk_rad or negedge rad_rst_n) begin
        if (!rad_rst_n) begin
            commit_seen_q <= 1'b1;
            commit_pulse_q <= 1'b0;
        end else begin
            commit_seen_q <= commit_seen;
            commit_pulse_q <= commit_seen & !commit_seen_q;
        end
    end

    // the core's flush as clk_rad sees it, set by a core reset
    wire flush_rad;

    // offsets are held by the core until the acknowledge
    always @(posedge clk_rad or negedge rad_rst_n) begin
        if (!rad_rst_n) begin
            expected_offset_q <= 48'd0;
        end else if (release_rise) begin
            expected_offset_q <= release_offset;
        end
    end

    // ingress ports and slot banks
    wire [7:0]   bank_wen;
    wire [55:0]  bank_waddr;
    wire [511:0] bank_wdata;
    wire [7:0]   bank_wvalid;
    wire [7:0]   bank_wclear;
    wire [7:0]   bank_wclear_all;
    wire [55:0]  bank_wclear_address;
    wire [7:0]   bank_ren;
    wire [55:0]  bank_raddr;
    wire [511:0] bank_rdata;
    wire [7:0]   bank_rvalid;
    wire [47:0]  port_offset;
    wire [7:0]   port_locked;
    wire [7:0]   port_quarantined;
    wire [7:0]   port_stale;
    wire [15:0]  port_quarantine_count;
    wire [127:0] crc_err_gray;
    wire [127:0] align_err_gray;

    genvar port;

    generate
        for (port = 0; port < 8; port = port + 1) begin : g_ingress
            xc_ingress_port u_ingress (
                .clk              (clk_rad),
                .rst_n            (rad_rst_n),
                .ig_data          (ig_data[64*port +: 64]),
                .ig_valid         (ig_valid[port]),
                .ig_start         (ig_start[port]),
                .ig_cap           (ig_cap[7*port +: 7]),
                .ig_crc           (ig_crc[32*port +: 32]),
                .timer_slot       (timer_slot),
                .timer_grid_lsb   (timer_grid[0]),
                .release_pulse    (release_pulse_q),
                .release_offset   (expected_offset_q[6*port +: 6]),
                .commit_pulse     (commit_pulse_q),
                .withdraw         (flush_rad),
                .bank_wen         (bank_wen[port]),
                .bank_waddr       (bank_waddr[7*port +: 7]),
                .bank_wdata       (bank_wdata[64*port +: 64]),
                .bank_wvalid      (bank_wvalid[port]),
                .bank_wclear      (bank_wclear[port]),
                .bank_wclear_all  (bank_wclear_all[port]),
                .bank_wclear_address (bank_wclear_address[7*port +: 7]),
                .offset           (port_offset[6*port +: 6]),
                .locked           (port_locked[port]),
                .quarantined      (port_quarantined[port]),
                .stale            (port_stale[port]),
                .quarantine_count (port_quarantine_count[2*port +: 2]),
                .crc_err_gray     (crc_err_gray[16*port +: 16]),
                .align_err_gray   (align_err_gray[16*port +: 16])
            );
        end

        for (port = 0; port < 8; port = port + 1) begin : g_bank
            xc_slot_bank u_bank (
                .wclk   (clk_rad),
                .wrst_n (rad_rst_n),
                .wen    (bank_wen[port]),
                .waddr  (bank_waddr[7*port +: 7]),
                .wdata  (bank_wdata[64*port +: 64]),
                .wvalid (bank_wvalid[port]),
                .wclear      (bank_wclear[port]),
                .wclear_all  (bank_wclear_all[port]),
                .wclear_address (bank_wclear_address[7*port +: 7]),
                .rclk   (clk_core),
                .ren    (bank_ren[port]),
                .raddr  (bank_raddr[7*port +: 7]),
                .rdata  (bank_rdata[64*port +: 64]),
                .rvalid (bank_rvalid[port])
            );
        end
    endgenerate

    // slot tables
    wire         table_ren;
    wire [6:0]   table_raddr;
    wire [63:0]  table_rdata;
    wire [1:0]   table_wen;
    wire [6:0]   table_waddr;
    wire [63:0]  table_wdata;
    wire [63:0]  table_wmask;
    wire         active_idx;
    wire [55:0]  active_cap;
    wire [7:0]   source_blocked;

    xc_slot_table u_slot_table (
        .wclk       (hclk),
        .wen        (table_wen),
        .waddr      (table_waddr),
        .wdata      (table_wdata),
        .wmask      (table_wmask),
        .rclk       (clk_core),
        .ren        (table_ren),
        .raddr      (table_raddr),
        .active_idx (active_idx),
        .rdata      (table_rdata)
    );

    // scheduler, crossbar and egress
    wire         grid_begin;
    wire [15:0]  grid_number;
    wire [15:0]  grid_now;
    wire         timer_restart;
    wire         core_busy;
    wire [127:0] conflict_gray;
    wire [15:0]  slip_gray;
    wire [127:0] underrun_gray;

    xc_switch u_switch (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .clk_rad       (clk_rad),
        .rad_rst_n     (rad_rst_n),
        .scan_en       (scan_en),
        .grid_gray     (timer_grid_gray),
        .table_ren     (table_ren),
        .table_raddr   (table_raddr),
        .table_rdata   (table_rdata),
        .bank_ren      (bank_ren),
        .bank_raddr    (bank_raddr),
        .bank_rdata    (bank_rdata),
        .bank_rvalid   (bank_rvalid),
        .active_idx    (active_idx),
        .active_cap    (active_cap),
        .source_blocked (source_blocked),
        .grid_begin    (grid_begin),
        .grid_number   (grid_number),
        .grid_now      (grid_now),
        .timer_restart (timer_restart),
        .core_busy     (core_busy),
        .eg_data       (eg_data),
        .eg_valid      (eg_valid),
        .eg_start      (eg_start),
        .eg_cap        (eg_cap),
        .eg_crc        (eg_crc),
        .conflict_gray (conflict_gray),
        .slip_gray     (slip_gray),
        .underrun_gray (underrun_gray),
        .flush_rad     (flush_rad)
    );

    // registers, swap and counters
    xc_control u_control (
        .hclk                   (hclk),
        .ahb_rst_n              (ahb_rst_n),
        .clk_core               (clk_core),
        .core_rst_n             (core_rst_n),
        .clk_rad                (clk_rad),
        .rad_rst_n              (rad_rst_n),
        .ahb_hsel               (ahb_hsel),
        .ahb_haddr              (ahb_haddr),
        .ahb_htrans             (ahb_htrans),
        .ahb_hwrite             (ahb_hwrite),
        .ahb_hsize              (ahb_hsize),
        .ahb_hburst             (ahb_hburst),
        .ahb_hprot              (ahb_hprot),
        .ahb_hwdata             (ahb_hwdata),
        .ahb_hready             (ahb_hready),
        .ahb_hreadyout          (ahb_hreadyout),
        .ahb_hresp              (ahb_hresp),
        .ahb_hrdata             (ahb_hrdata),
        .ahb_irq                (ahb_irq),
        .table_wen              (table_wen),
        .table_waddr            (table_waddr),
        .table_wdata            (table_wdata),
        .table_wmask            (table_wmask),
        .active_idx             (active_idx),
        .active_cap             (active_cap),
        .grid_begin             (grid_begin),
        .grid_number            (grid_number),
        .grid_now               (grid_now),
        .timer_restart          (timer_restart),
        .core_busy              (core_busy),
        .quarantine_release     (quarantine_release),
        .release_offset         (release_offset),
        .quarantine_release_ack (release_seen),
        .release_commit         (release_commit),
        .release_commit_ack     (commit_seen),
        .grid_gray              (timer_grid_gray),
        .port_offset            (port_offset),
        .port_locked            (port_locked),
        .port_quarantined       (port_quarantined),
        .port_stale             (port_stale),
        .port_quarantine_count  (port_quarantine_count),
        .source_blocked         (source_blocked),
        .crc_err_gray           (crc_err_gray),
        .align_err_gray         (align_err_gray),
        .underrun_gray          (underrun_gray),
        .conflict_gray          (conflict_gray),
        .slip_gray              (slip_gray)
    );

    // chains are stitched by the flow
    assign scan_out = 16'd0;

endmodule
