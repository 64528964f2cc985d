module scheduler_view (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  grid_gray,
    input  wire         flush_req_rad,
    input  wire         flush_ack_rad,
    input  wire [7:0]   room,
    input  wire [55:0]  active_cap,
    input  wire [7:0]   source_blocked,
    input  wire         active_idx,
    input  wire [6:0]   table_address,
    input  wire [63:0]  table0_word,
    input  wire [63:0]  table1_word,
    input  wire [63:0]  table0_other_word,
    input  wire [63:0]  table1_other_word,
    output wire         flush_core,
    output wire         fifo_clear,
    output wire         issue,
    output wire [7:0]   bank_ren,
    output wire [55:0]  bank_raddr,
    output wire         slot_load,
    output wire [63:0]  slot_select,
    output wire [7:0]   slot_second,
    output wire [7:0]   slot_idle,
    output wire         slot_start,
    output wire [55:0]  slot_cap,
    output wire         grid_begin,
    output wire [15:0]  grid_number,
    output wire [15:0]  grid_now,
    output wire         timer_restart,
    output wire         core_busy,
    output wire [127:0] conflict_gray,
    output wire [15:0]  slip_gray,
    output wire [5:0]   slot_seen,
    output wire         word1_seen,
    output wire [63:0]  word0_seen,
    output wire [127:0] table_seen
);

    wire        table_ren;
    wire [6:0]  table_raddr;
    wire [63:0] table_rdata;

    // state that the proof script exposes as ports of xc_scheduler
    wire        word1_q;
    wire [5:0]  slot_q;
    wire [63:0] word0_q;
    wire        ready_q;
    wire        grid_active_q;
    wire        tick_pending_q;
    wire        word0_valid_q;
    wire [7:0]  below_cap_q;
    wire [2:0]  flush_state_q;

    // table macro read ports
    // The words stand for table contents that may change in any cycle. One
    // address returns the first word and every other address the second, so
    // the two sides of the miter see one content when they read one address.
    reg  [63:0] table0_rdata_q;
    reg  [63:0] table1_rdata_q;

    always @(posedge clk) begin
        if (table_ren) begin
            table0_rdata_q <= (table_raddr == table_address) ? table0_word : table0_other_word;
            table1_rdata_q <= (table_raddr == table_address) ? table1_word : table1_other_word;
        end
    end

    assign table_rdata = active_idx ? table1_rdata_q : table0_rdata_q;

    xc_scheduler u_scheduler (
        .clk            (clk),
        .rst_n          (rst_n),
        .grid_gray      (grid_gray),
        .flush_req_rad  (flush_req_rad),
        .flush_ack_rad  (flush_ack_rad),
        .flush_core     (flush_core),
        .fifo_clear     (fifo_clear),
        .room           (room),
        .issue          (issue),
        .table_ren      (table_ren),
        .table_raddr    (table_raddr),
        .table_rdata    (table_rdata),
        .active_cap     (active_cap),
        .source_blocked (source_blocked),
        .bank_ren       (bank_ren),
        .bank_raddr     (bank_raddr),
        .slot_load      (slot_load),
        .slot_select    (slot_select),
        .slot_second    (slot_second),
        .slot_idle      (slot_idle),
        .slot_start     (slot_start),
        .slot_cap       (slot_cap),
        .grid_begin     (grid_begin),
        .grid_number    (grid_number),
        .grid_now       (grid_now),
        .timer_restart  (timer_restart),
        .core_busy      (core_busy),
        .conflict_gray  (conflict_gray),
        .slip_gray      (slip_gray),
        .word1_q        (word1_q),
        .slot_q         (slot_q),
        .word0_q        (word0_q),
        .ready_q        (ready_q),
        .grid_active_q  (grid_active_q),
        .tick_pending_q (tick_pending_q),
        .word0_valid_q  (word0_valid_q),
        .below_cap_q    (below_cap_q),
        .flush_state_q  (flush_state_q)
    );

    // compared state of the word 1 path
    // A reset that rises and falls between two clock edges leaves the mutant
    // with word1_q set. Its next edge then reads the table once more and steps
    // slot_q, and the words held from that read go unused until a grid starts.
    // These four are compared only where they can reach an output, and every
    // other register is compared in full.
    wire in_grid = ready_q | grid_active_q | tick_pending_q;
    wire word0_used = |below_cap_q;
    wire word1_used = (flush_state_q == 3'd0) | in_grid | word0_valid_q | word0_used;

    assign word1_seen = word1_used & word1_q;
    assign slot_seen = (in_grid | word1_q | word0_valid_q | word0_used) ? slot_q : 6'd0;
    assign word0_seen = word0_used ? word0_q : 64'd0;
    assign table_seen = (word0_valid_q | word0_used) ? {table1_rdata_q, table0_rdata_q} : 128'd0;

endmodule
