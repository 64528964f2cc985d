module xc_status_rad (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [47:0] port_offset,
    input  wire [7:0]  port_locked,
    input  wire [7:0]  port_quarantined,
    input  wire        snapshot_req,
    output wire        snapshot_ack,
    output wire [63:0] snapshot,
    output wire        alive
);

    wire req_seen;

    reg        ack_q;
    reg [63:0] snapshot_q;
    reg        alive_q;

    xc_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snapshot_req),
        .q     (req_seen)
    );

    wire [63:0] port_status;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            assign port_status[8*port+7] = port_quarantined[port];
            assign port_status[8*port+6] = port_locked[port];
            assign port_status[8*port+5:8*port] = port_offset[6*port+5:6*port];
        end
    endgenerate

    // two-phase answer: a new request level takes a new snapshot
    // The data have no reset, so a rad reset leaves an answer in flight intact
    // while hclk may be loading it. hclk keeps its request up while it sees
    // the rad reset, so the first answer after the reset is a new snapshot.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else if (req_seen != ack_q) begin
            ack_q <= req_seen;
        end
    end

    always @(posedge clk) begin
        if (req_seen != ack_q) begin
            snapshot_q <= port_status;
        end
    end

    // Alive stays low for seven edges after the reset ends, so hclk sees every
    // rad reset, however short, for more than two of its cycles.
    reg [2:0] alive_count_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive_count_q <= 3'd0;
            alive_q <= 1'b0;
        end else begin
            if (alive_count_q != 3'd7) begin
                alive_count_q <= alive_count_q + 3'd1;
            end
            alive_q <= alive_count_q == 3'd7;
        end
    end

    assign snapshot_ack = ack_q;
    assign snapshot = snapshot_q;
    assign alive = alive_q;

endmodule
