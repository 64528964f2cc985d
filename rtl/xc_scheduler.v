module xc_scheduler #(
    parameter LAG_MAX = 4,
    parameter DRAIN_CYCLES = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  grid_gray,
    input  wire         flush_req_rad,
    input  wire         flush_ack_rad,
    output wire         flush_core,
    output wire         fifo_clear,
    input  wire [7:0]   room,
    output wire         issue,
    output wire         table_ren,
    output wire [6:0]   table_raddr,
    input  wire [63:0]  table_rdata,
    input  wire [55:0]  active_cap,
    input  wire [7:0]   source_blocked,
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
    output wire [15:0]  slip_gray
);

    function [15:0] gray_to_binary;
        input [15:0] gray;
        integer bit_index;
        begin
            gray_to_binary[15] = gray[15];
            for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    // timer grid number
    wire [15:0] grid_sync_gray;

    xc_sync #(
        .WIDTH       (16),
        .RESET_VALUE (0)
    ) u_grid_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (grid_gray),
        .q     (grid_sync_gray)
    );

    reg [15:0] grid_seen_gray_q;
    reg [15:0] grid_seen_q;
    reg [15:0] grid_expect_gray_q;

    wire [15:0] grid_seen_next = grid_seen_q + 16'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_seen_gray_q <= 16'd0;
            grid_seen_q <= 16'd0;
            grid_expect_gray_q <= 16'd1;
        end else begin
            grid_seen_gray_q <= grid_sync_gray;
            grid_seen_q <= gray_to_binary(grid_sync_gray);
            grid_expect_gray_q <= grid_seen_next ^ {1'b0, grid_seen_next[15:1]};
        end
    end

    // a tick is compared in Gray code against a precomputed successor, which
    // keeps the 16-bit Gray to binary chain off the path into grid_begin
    wire grid_changed = grid_sync_gray != grid_seen_gray_q;
    wire grid_tick = grid_changed & (grid_sync_gray == grid_expect_gray_q);
    wire grid_jump = grid_changed & !grid_tick;

    // flush handshake, core side
    localparam [2:0] STATE_RUN = 3'd0;
    localparam [2:0] STATE_DRAIN = 3'd1;
    localparam [2:0] STATE_RAISE = 3'd2;
    localparam [2:0] STATE_CLEAR = 3'd3;
    localparam [2:0] STATE_HOLD = 3'd4;
    localparam [2:0] STATE_LOWER = 3'd5;

    wire flush_req_seen;
    wire flush_ack_seen;

    xc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_flush_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (flush_req_rad),
        .q     (flush_req_seen)
    );

    xc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_flush_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (flush_ack_rad),
        .q     (flush_ack_seen)
    );

    reg [2:0] flush_state_q;
    reg [2:0] flush_state_next;
    reg [2:0] drain_count_q;
    reg       flush_core_q;
    reg       flush_req_last_q;
    reg       timer_restart_q;
    reg       core_busy_q;

    wire running = flush_state_q == STATE_RUN;
    wire flush_start = running & (flush_req_seen | grid_jump);

    always @(*) begin
        flush_state_next = flush_state_q;
        case (flush_state_q)
            STATE_RUN: begin
                if (flush_start) begin
                    flush_state_next = STATE_DRAIN;
                end
            end
            STATE_DRAIN: begin
                if (drain_count_q == DRAIN_CYCLES - 1) begin
                    flush_state_next = STATE_RAISE;
                end
            end
            STATE_RAISE: begin
                if (flush_ack_seen) begin
                    flush_state_next = STATE_CLEAR;
                end
            end
            STATE_CLEAR: begin
                flush_state_next = STATE_HOLD;
            end
            STATE_HOLD: begin
                flush_state_next = STATE_LOWER;
            end
            STATE_LOWER: begin
                if (!flush_ack_seen) begin
                    flush_state_next = STATE_RUN;
                end
            end
            default: begin
                flush_state_next = STATE_RAISE;
            end
        endcase
    end

    // the pipeline is empty after reset, so the flush is requested at once
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_state_q <= STATE_RAISE;
            drain_count_q <= 3'd0;
            flush_core_q <= 1'b1;
            flush_req_last_q <= 1'b0;
            timer_restart_q <= 1'b0;
            core_busy_q <= 1'b1;
        end else begin
            flush_state_q <= flush_state_next;
            if (flush_state_q == STATE_DRAIN) begin
                drain_count_q <= drain_count_q + 3'd1;
            end else begin
                drain_count_q <= 3'd0;
            end
            flush_core_q <= (flush_state_next == STATE_RAISE) | (flush_state_next == STATE_CLEAR) | (flush_state_next == STATE_HOLD);
            flush_req_last_q <= flush_req_seen;
            timer_restart_q <= (flush_req_seen & !flush_req_last_q) | (running & grid_jump);
            core_busy_q <= flush_state_next != STATE_RUN;
        end
    end

    assign flush_core = flush_core_q;
    assign fifo_clear = flush_state_q == STATE_CLEAR;
    assign timer_restart = timer_restart_q;
    assign core_busy = core_busy_q;
    assign grid_now = grid_seen_q;

    // grid anchoring and slot sequence
    reg        grid_active_q;
    reg        ready_q;
    reg        word1_q;
    reg [5:0]  slot_q;
    reg        grid_begin_q;
    reg [15:0] grid_number_q;
    reg        tick_pending_q;
    reg [15:0] tick_number_q;
    reg [2:0]  lag_q;

    wire grid_end = word1_q & (slot_q == 6'd63);
    wire tick_run = running & grid_tick;
    wire begin_on_tick = tick_run & (!grid_active_q | grid_end);
    wire begin_on_end = running & tick_pending_q & grid_end;
    wire grid_start = begin_on_tick | begin_on_end;
    wire tick_deferred = tick_run & grid_active_q & !grid_end;
    wire slip = running & tick_pending_q & !grid_end & (lag_q == LAG_MAX - 1);

    assign issue = ready_q & (&room);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_active_q <= 1'b0;
            ready_q <= 1'b0;
            word1_q <= 1'b0;
            slot_q <= 6'd0;
            grid_begin_q <= 1'b0;
            grid_number_q <= 16'd0;
            tick_pending_q <= 1'b0;
            tick_number_q <= 16'd0;
            lag_q <= 3'd0;
        end else begin
            grid_active_q <= running & (grid_start | (grid_active_q & !grid_end));
            ready_q <= running & (grid_start | (ready_q & !issue) | (word1_q & grid_active_q & !grid_end));
            word1_q <= issue;
            if (grid_start) begin
                slot_q <= 6'd0;
            end else if (word1_q) begin
                slot_q <= slot_q + 6'd1;
            end
            grid_begin_q <= grid_start;
            if (begin_on_tick) begin
                grid_number_q <= grid_seen_next;
            end else if (begin_on_end) begin
                grid_number_q <= tick_number_q;
            end

            // tick lag and slip
            if (!running | grid_start | slip) begin
                tick_pending_q <= 1'b0;
            end else if (tick_deferred) begin
                tick_pending_q <= 1'b1;
            end
            if (tick_deferred) begin
                tick_number_q <= grid_seen_next;
                lag_q <= 3'd0;
            end else if (tick_pending_q) begin
                lag_q <= lag_q + 3'd1;
            end
        end
    end

    assign grid_begin = grid_begin_q;
    assign grid_number = grid_number_q;
    assign table_ren = issue | word1_q;
    assign table_raddr = {slot_q, word1_q};

    xc_event_counter u_slip_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (slip),
        .count_gray  (slip_gray)
    );

    // word 0 read
    reg       word0_valid_q;
    reg [5:0] word0_slot_q;
    reg       word0_parity_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word0_valid_q <= 1'b0;
            word0_slot_q <= 6'd0;
            word0_parity_q <= 1'b0;
        end else begin
            word0_valid_q <= issue;
            if (issue) begin
                word0_slot_q <= slot_q;
                word0_parity_q <= grid_number_q[0];
            end
        end
    end

    // word 0 held, capacity compare
    reg [63:0] word0_q;
    reg [7:0]  below_cap_q;
    reg        arbitrate_q;
    reg        slot_zero_q;
    reg        parity_q;
    reg [7:0]  below_cap_next;
    integer    cap_index;

    always @(*) begin
        for (cap_index = 0; cap_index < 8; cap_index = cap_index + 1) begin
            below_cap_next[cap_index] = word0_valid_q & (active_cap[7*cap_index + 6] | (word0_slot_q < active_cap[7*cap_index +: 6]));
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word0_q <= 64'd0;
            below_cap_q <= 8'd0;
            arbitrate_q <= 1'b0;
            slot_zero_q <= 1'b0;
            parity_q <= 1'b0;
        end else begin
            word0_q <= table_rdata;
            below_cap_q <= below_cap_next;
            arbitrate_q <= word0_valid_q;
            slot_zero_q <= word0_slot_q == 6'd0;
            parity_q <= word0_parity_q;
        end
    end

    // slot requests
    wire [127:0] slot_entries = {table_rdata, word0_q};
    wire [7:0]   request;
    wire [55:0]  source_address;
    wire [63:0]  request_by_output;
    wire [63:0]  request_by_bank;

    genvar output_index;
    genvar bank_index;

    generate
        for (output_index = 0; output_index < 8; output_index = output_index + 1) begin : g_request
            wire [15:0] entry = slot_entries[16*output_index +: 16];

            assign request[output_index] = entry[15] & below_cap_q[output_index];
            assign source_address[7*output_index +: 7] = {parity_q ^ entry[9], entry[5:0]};

            for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_bank
                assign request_by_output[8*output_index + bank_index] = request[output_index] & (entry[8:6] == bank_index) & !source_blocked[bank_index];
                assign request_by_bank[8*bank_index + output_index] = request_by_output[8*output_index + bank_index];
            end
        end
    endgenerate

    // per-bank arbitration
    wire [63:0] second_by_bank;
    wire [63:0] lost_by_bank;

    generate
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_arbiter
            xc_bank_arbiter u_arbiter (
                .clk           (clk),
                .rst_n         (rst_n),
                .request       (request_by_bank[8*bank_index +: 8]),
                .address       (source_address),
                .served_second (second_by_bank[8*bank_index +: 8]),
                .lost          (lost_by_bank[8*bank_index +: 8]),
                .bank_ren      (bank_ren[bank_index]),
                .bank_raddr    (bank_raddr[7*bank_index +: 7]),
                .conflict_gray (conflict_gray[16*bank_index +: 16])
            );
        end
    endgenerate

    // entry fields for the crossbar
    reg [7:0] second_by_output;
    reg [7:0] lost_by_output;
    integer   merge_output;
    integer   merge_bank;

    always @(*) begin
        second_by_output = 8'd0;
        lost_by_output = 8'd0;
        for (merge_output = 0; merge_output < 8; merge_output = merge_output + 1) begin
            for (merge_bank = 0; merge_bank < 8; merge_bank = merge_bank + 1) begin
                second_by_output[merge_output] = second_by_output[merge_output] | second_by_bank[8*merge_bank + merge_output];
                lost_by_output[merge_output] = lost_by_output[merge_output] | lost_by_bank[8*merge_bank + merge_output];
            end
        end
    end

    generate
        for (output_index = 0; output_index < 8; output_index = output_index + 1) begin : g_cap
            wire [6:0] cap = active_cap[7*output_index +: 7];

            assign slot_cap[7*output_index +: 7] = cap[6] ? 7'd64 : cap;
        end
    endgenerate

    assign slot_load = arbitrate_q;
    assign slot_select = request_by_output;
    assign slot_second = second_by_output;
    // an entry whose source is blocked sends an idle word and counts no conflict
    reg [7:0] requested_by_output;
    integer   request_output;

    always @(*) begin
        for (request_output = 0; request_output < 8; request_output = request_output + 1) begin
            requested_by_output[request_output] = |request_by_output[8*request_output +: 8];
        end
    end

    assign slot_idle = ~requested_by_output | lost_by_output;
    assign slot_start = slot_zero_q;

endmodule
