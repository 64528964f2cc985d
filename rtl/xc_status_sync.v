module xc_status_sync (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [15:0]  grid_gray,
    input  wire         rad_alive,
    input  wire         core_alive,
    input  wire [15:0]  quarantine_count,
    input  wire         snapshot_ack,
    input  wire [63:0]  snapshot,
    input  wire [127:0] crc_err_gray,
    input  wire [127:0] align_err_gray,
    input  wire [127:0] conflict_gray,
    input  wire [127:0] underrun_gray,
    input  wire [15:0]  slip_gray,
    output wire         snapshot_req,
    output wire [527:0] count_gray,
    output wire [15:0]  grid,
    output wire [63:0]  port_status,
    output wire         port_status_valid,
    output wire         rad_reset,
    output wire         counts_ready,
    output wire         conflict_event,
    output wire         slip_event,
    output wire         crc_event,
    output wire         align_event,
    output wire         underrun_event,
    output wire         quarantine_event
);

    localparam [63:0] RESET_SNAPSHOT = {8{8'h80}};

    wire [15:0] grid_seen;
    wire        rad_alive_seen;
    wire        ack_seen;

    reg  [2:0]  settle_q;
    reg         snapshot_req_q;
    reg  [63:0] port_status_q;
    reg         first_snapshot_q;
    reg         port_status_valid_q;

    // synchronizers refill after an AHB reset, the counts with their third stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_q <= 3'd0;
        end else if (settle_q != 3'd4) begin
            settle_q <= settle_q + 3'd1;
        end
    end

    wire refilled = settle_q >= 3'd2;
    wire counts_refilled = settle_q >= 3'd3;
    wire compare_ready = (settle_q == 3'd4);

    // reset levels of the source domains
    // A Gray bus clears in one step when its domain's reset is asserted, and
    // the alive level falls at the same moment. The buses pass one more stage
    // than the levels, so a sample that caught any part of the clear is used
    // only while the level already shows the reset, and then reads as 0. The
    // levels stay low for more than one hclk cycle after any reset.
    wire core_alive_seen;

    xc_sync u_core_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_alive),
        .q     (core_alive_seen)
    );

    // timer grid number
    xc_sync #(
        .WIDTH (16)
    ) u_grid_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (grid_gray),
        .q     (grid_seen)
    );

    reg [15:0] grid_late_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_late_q <= 16'd0;
        end else begin
            grid_late_q <= grid_seen;
        end
    end

    wire [15:0] grid_gray_seen = {16{rad_alive_seen}} & grid_late_q;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_grid_bit
            assign grid[bit_index] = ^grid_gray_seen[15:bit_index];
        end
    endgenerate

    // event counters
    wire [527:0] count_source = {slip_gray, underrun_gray, conflict_gray, align_err_gray, crc_err_gray};
    wire [32:0]  count_alive = {core_alive_seen, {8{rad_alive_seen}}, {8{core_alive_seen}}, {16{rad_alive_seen}}};
    wire [32:0]  count_moved;

    genvar counter;
    generate
        for (counter = 0; counter < 33; counter = counter + 1) begin : g_count
            wire [15:0] gray = count_gray[16*counter+15:16*counter];
            wire [1:0]  low = {^gray[15:1], ^gray};
            wire        nonzero = |gray;

            wire [15:0] count_seen;
            reg  [15:0] count_late_q;

            xc_sync #(
                .WIDTH (16)
            ) u_count_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (count_source[16*counter+15:16*counter]),
                .q     (count_seen)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count_late_q <= 16'd0;
                end else begin
                    count_late_q <= count_seen;
                end
            end

            assign count_gray[16*counter+15:16*counter] = {16{count_alive[counter]}} & count_late_q;

            reg [1:0] low_q;
            reg       nonzero_q;

            // at most three events fit between two samples, so the count modulo 4 shows every step
            assign count_moved[counter] = (low != low_q) | (nonzero_q & !nonzero);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    low_q <= 2'd0;
                    nonzero_q <= 1'b0;
                end else begin
                    low_q <= low;
                    nonzero_q <= nonzero;
                end
            end
        end
    endgenerate

    assign crc_event = compare_ready & (|count_moved[7:0]);
    assign align_event = compare_ready & (|count_moved[15:8]);
    assign conflict_event = compare_ready & (|count_moved[23:16]);
    assign underrun_event = compare_ready & (|count_moved[31:24]);
    assign slip_event = compare_ready & count_moved[32];

    // rad reset level
    xc_sync u_rad_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rad_alive),
        .q     (rad_alive_seen)
    );

    // port status snapshots, two-phase
    xc_sync u_snapshot_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snapshot_ack),
        .q     (ack_seen)
    );

    // A rad reset moves the answer level as if it answered, and a snapshot
    // load on the rad side that meets the reset can hold a mix. Each take is
    // therefore kept only if the rad reset level, sampled a cycle after the
    // answer, still shows no reset.
    reg        snapshot_staged_q;
    reg [63:0] snapshot_stage_q;

    wire snapshot_take = refilled & (ack_seen == snapshot_req_q);
    wire snapshot_commit = snapshot_staged_q & rad_alive_seen;
    wire status_load = !rad_alive_seen | snapshot_commit;
    wire [63:0] status_next = rad_alive_seen ? snapshot_stage_q : RESET_SNAPSHOT;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_staged_q <= 1'b0;
        end else begin
            snapshot_staged_q <= snapshot_take;
        end
    end

    always @(posedge clk) begin
        if (snapshot_take) begin
            snapshot_stage_q <= snapshot;
        end
    end

    // The request stays up while the rad domain is in reset, whose answer
    // level restarts at 0, so the first snapshot taken after the reset is new.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_req_q <= 1'b1;
        end else if (!rad_alive_seen) begin
            snapshot_req_q <= 1'b1;
        end else if (snapshot_take) begin
            snapshot_req_q <= !snapshot_req_q;
        end
    end

    // while the rad domain is in reset the ports are known to hold their reset state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_status_q <= RESET_SNAPSHOT;
        end else if (status_load) begin
            port_status_q <= status_next;
        end
    end

    // The first snapshot after an AHB reset can date from before the reset,
    // because the rad side may already hold an answer to the reset request
    // level, so PORT_STATUS becomes valid only with the second one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_snapshot_q <= 1'b0;
            port_status_valid_q <= 1'b0;
        end else if (snapshot_commit) begin
            first_snapshot_q <= 1'b1;
            port_status_valid_q <= first_snapshot_q;
        end
    end

    // each port counts its quarantine causes in a 2-bit Gray code
    wire [15:0] cause_seen;
    reg  [15:0] cause_last_q;

    xc_sync #(
        .WIDTH (16)
    ) u_quarantine_count_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (quarantine_count),
        .q     (cause_seen)
    );

    // a rad reset quarantines every port
    reg rad_alive_last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cause_last_q <= 16'd0;
            rad_alive_last_q <= 1'b0;
        end else begin
            cause_last_q <= cause_seen;
            rad_alive_last_q <= rad_alive_seen;
        end
    end

    wire quarantine_caused = compare_ready & (|(cause_seen ^ cause_last_q));
    wire quarantine_reset = compare_ready & rad_alive_last_q & !rad_alive_seen;

    assign quarantine_event = quarantine_caused | quarantine_reset;

    assign snapshot_req = snapshot_req_q;
    assign port_status = port_status_q;
    assign port_status_valid = port_status_valid_q;
    assign rad_reset = !rad_alive_seen;
    assign counts_ready = counts_refilled;

endmodule
