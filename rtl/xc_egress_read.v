module xc_egress_read (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       flush_core,
    output wire       flush_req,
    output wire       flush_ack,
    input  wire [7:0] grid_ready,
    output wire       read_clear,
    output wire       read_enable,
    output wire       grid_decide,
    output wire       grid_continue,
    output wire       grid_active
);

    // flush handshake, rad side
    wire flush_core_seen;

    xc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_flush_core_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (flush_core),
        .q     (flush_core_seen)
    );

    reg flush_req_q;
    reg flush_ack_q;

    // the request is set by reset and held until the core answers with its
    // own flush, so a one-cycle reset is never missed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_req_q <= 1'b1;
            flush_ack_q <= 1'b0;
        end else begin
            if (flush_core_seen) begin
                flush_req_q <= 1'b0;
            end
            flush_ack_q <= flush_core_seen;
        end
    end

    assign flush_req = flush_req_q;
    assign flush_ack = flush_ack_q;
    assign read_clear = flush_core_seen;
    assign read_enable = !flush_core_seen & !flush_ack_q & !flush_req_q;

    // shared grid decision
    reg       active_q;
    reg [5:0] read_slot_q;

    wire grid_boundary = !active_q | (read_slot_q == 6'd63);

    assign grid_decide = read_enable & grid_boundary & (&grid_ready);
    assign grid_continue = read_enable & !grid_boundary;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            read_slot_q <= 6'd0;
        end else begin
            active_q <= grid_decide | grid_continue;
            if (grid_decide) begin
                read_slot_q <= 6'd0;
            end else if (grid_continue) begin
                read_slot_q <= read_slot_q + 6'd1;
            end
        end
    end

    assign grid_active = active_q;

endmodule
