module xc_control (
    input  wire         hclk,
    input  wire         ahb_rst_n,
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         clk_rad,
    input  wire         rad_rst_n,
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
    output wire [1:0]   table_wen,
    output wire [6:0]   table_waddr,
    output wire [63:0]  table_wdata,
    output wire [63:0]  table_wmask,
    output wire         active_idx,
    output wire [55:0]  active_cap,
    input  wire         grid_begin,
    input  wire [15:0]  grid_number,
    input  wire [15:0]  grid_now,
    input  wire         timer_restart,
    input  wire         core_busy,
    output wire         quarantine_release,
    output wire [47:0]  release_offset,
    input  wire         quarantine_release_ack,
    output wire         release_commit,
    input  wire         release_commit_ack,
    input  wire [15:0]  grid_gray,
    input  wire [47:0]  port_offset,
    input  wire [7:0]   port_locked,
    input  wire [7:0]   port_quarantined,
    input  wire [7:0]   port_stale,
    input  wire [15:0]  port_quarantine_count,
    output wire [7:0]   source_blocked,
    input  wire [127:0] crc_err_gray,
    input  wire [127:0] align_err_gray,
    input  wire [127:0] underrun_gray,
    input  wire [127:0] conflict_gray,
    input  wire [15:0]  slip_gray
);

    // hclk to core
    wire        swap_req;
    wire [15:0] swap_grid;
    wire [55:0] standby_cap;
    wire [47:0] standby_offset;
    wire        host_reload_req;
    wire        host_reload_ack;
    wire        host_active_idx;
    wire [55:0] host_active_cap;

    // core to hclk
    wire        core_swap_done;
    wire        core_swap_refused;
    wire        core_reload_req;
    wire        core_reload_ack;
    wire        core_status_busy;
    wire        core_alive;

    // rad and hclk status
    wire        snapshot_req;
    wire        snapshot_ack;
    wire [63:0] snapshot;
    wire        rad_alive;

    // inside hclk
    wire         swap_start;
    wire         swap_pending;
    wire         reload_busy;
    wire         core_busy_seen;
    wire         swap_done_event;
    wire         swap_refused_event;
    wire [527:0] count_gray;
    wire [15:0]  grid;
    wire [63:0]  port_status;
    wire         port_status_valid;
    wire         rad_reset;
    wire         counts_ready;
    wire         conflict_event;
    wire         slip_event;
    wire         crc_event;
    wire         align_event;
    wire         underrun_event;
    wire         quarantine_event;

    wire [7:0] irq_set = {quarantine_event, swap_refused_event, swap_done_event, underrun_event, align_event, crc_event, slip_event, conflict_event};

    xc_ahb_slave u_ahb_slave (
        .clk               (hclk),
        .rst_n             (ahb_rst_n),
        .hsel              (ahb_hsel),
        .haddr             (ahb_haddr),
        .htrans            (ahb_htrans),
        .hwrite            (ahb_hwrite),
        .hsize             (ahb_hsize),
        .hwdata            (ahb_hwdata),
        .hready            (ahb_hready),
        .hreadyout         (ahb_hreadyout),
        .hresp             (ahb_hresp),
        .hrdata            (ahb_hrdata),
        .irq               (ahb_irq),
        .table_wen         (table_wen),
        .table_waddr       (table_waddr),
        .table_wdata       (table_wdata),
        .table_wmask       (table_wmask),
        .swap_start        (swap_start),
        .swap_grid         (swap_grid),
        .standby_cap       (standby_cap),
        .standby_offset    (standby_offset),
        .active_idx        (host_active_idx),
        .active_cap        (host_active_cap),
        .swap_pending      (swap_pending),
        .reload_busy       (reload_busy),
        .core_busy         (core_busy_seen),
        .rad_reset         (rad_reset),
        .counts_ready      (counts_ready),
        .grid              (grid),
        .count_gray        (count_gray),
        .port_status       (port_status),
        .port_status_valid (port_status_valid),
        .irq_set           (irq_set)
    );

    xc_swap_host u_swap_host (
        .clk                (hclk),
        .rst_n              (ahb_rst_n),
        .swap_start         (swap_start),
        .standby_cap        (standby_cap),
        .core_active_idx    (active_idx),
        .core_active_cap    (active_cap),
        .core_swap_done     (core_swap_done),
        .core_swap_refused  (core_swap_refused),
        .core_reload_req    (core_reload_req),
        .core_reload_ack    (core_reload_ack),
        .core_status_busy   (core_status_busy),
        .swap_req           (swap_req),
        .reload_req         (host_reload_req),
        .reload_ack         (host_reload_ack),
        .active_idx         (host_active_idx),
        .active_cap         (host_active_cap),
        .swap_pending       (swap_pending),
        .reload_busy        (reload_busy),
        .core_busy          (core_busy_seen),
        .swap_done_event    (swap_done_event),
        .swap_refused_event (swap_refused_event)
    );

    xc_swap_core u_swap_core (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .swap_req               (swap_req),
        .swap_grid              (swap_grid),
        .swap_cap               (standby_cap),
        .swap_offset            (standby_offset),
        .host_reload_req        (host_reload_req),
        .host_reload_ack        (host_reload_ack),
        .host_active_idx        (host_active_idx),
        .host_active_cap        (host_active_cap),
        .grid_begin             (grid_begin),
        .grid_number            (grid_number),
        .grid_now               (grid_now),
        .timer_restart          (timer_restart),
        .core_busy              (core_busy),
        .quarantine_release_ack (quarantine_release_ack),
        .release_commit_ack     (release_commit_ack),
        .port_stale             (port_stale),
        .active_idx             (active_idx),
        .active_cap             (active_cap),
        .quarantine_release     (quarantine_release),
        .release_offset         (release_offset),
        .release_commit         (release_commit),
        .swap_done              (core_swap_done),
        .swap_refused           (core_swap_refused),
        .reload_req             (core_reload_req),
        .reload_ack             (core_reload_ack),
        .status_busy            (core_status_busy),
        .source_blocked         (source_blocked),
        .alive                  (core_alive)
    );

    xc_status_rad u_status_rad (
        .clk              (clk_rad),
        .rst_n            (rad_rst_n),
        .port_offset      (port_offset),
        .port_locked      (port_locked),
        .port_quarantined (port_quarantined),
        .snapshot_req     (snapshot_req),
        .snapshot_ack     (snapshot_ack),
        .snapshot         (snapshot),
        .alive            (rad_alive)
    );

    xc_status_sync u_status_sync (
        .clk               (hclk),
        .rst_n             (ahb_rst_n),
        .grid_gray         (grid_gray),
        .rad_alive         (rad_alive),
        .core_alive        (core_alive),
        .quarantine_count  (port_quarantine_count),
        .snapshot_ack      (snapshot_ack),
        .snapshot          (snapshot),
        .crc_err_gray      (crc_err_gray),
        .align_err_gray    (align_err_gray),
        .conflict_gray     (conflict_gray),
        .underrun_gray     (underrun_gray),
        .slip_gray         (slip_gray),
        .snapshot_req      (snapshot_req),
        .count_gray        (count_gray),
        .grid              (grid),
        .port_status       (port_status),
        .port_status_valid (port_status_valid),
        .rad_reset         (rad_reset),
        .counts_ready      (counts_ready),
        .conflict_event    (conflict_event),
        .slip_event        (slip_event),
        .crc_event         (crc_event),
        .align_event       (align_event),
        .underrun_event    (underrun_event),
        .quarantine_event  (quarantine_event)
    );

endmodule
