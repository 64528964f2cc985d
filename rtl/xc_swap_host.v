module xc_swap_host (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        swap_start,
    input  wire [55:0] standby_cap,
    input  wire        core_active_idx,
    input  wire [55:0] core_active_cap,
    input  wire        core_swap_done,
    input  wire        core_swap_refused,
    input  wire        core_reload_req,
    input  wire        core_reload_ack,
    input  wire        core_status_busy,
    output wire        swap_req,
    output wire        reload_req,
    output wire        reload_ack,
    output wire        active_idx,
    output wire [55:0] active_cap,
    output wire        swap_pending,
    output wire        reload_busy,
    output wire        core_busy,
    output wire        swap_done_event,
    output wire        swap_refused_event
);

    wire done_seen;
    wire refused_seen;
    wire core_req_seen;
    wire core_ack_seen;
    wire core_busy_seen;

    reg         swap_pending_q;
    reg         swap_req_q;
    reg         reload_req_q;
    reg         reloading_q;
    reg         reload_ack_q;
    reg         discard_q;
    reg         active_idx_q;
    reg  [55:0] active_cap_q;

    // handshake levels from the core
    xc_sync u_done_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_swap_done),
        .q     (done_seen)
    );

    xc_sync u_refused_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_swap_refused),
        .q     (refused_seen)
    );

    xc_sync u_core_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_reload_req),
        .q     (core_req_seen)
    );

    xc_sync u_core_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_reload_ack),
        .q     (core_ack_seen)
    );

    xc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_core_busy_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_status_busy),
        .q     (core_busy_seen)
    );

    // swap request, cancelled when the core asks for a reload after its reset
    wire swap_finish_done = swap_req_q & done_seen & !core_req_seen;
    wire swap_finish_refused = swap_req_q & refused_seen & !core_req_seen;
    wire swap_cancel = swap_pending_q & core_req_seen;
    wire swap_finish = swap_finish_done | swap_finish_refused | swap_cancel;
    wire swap_raise = (swap_pending_q | swap_start) & !swap_req_q & !done_seen & !refused_seen & !core_req_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_pending_q <= 1'b0;
            swap_req_q <= 1'b0;
        end else if (swap_finish) begin
            swap_pending_q <= 1'b0;
            swap_req_q <= 1'b0;
        end else begin
            if (swap_start) begin
                swap_pending_q <= 1'b1;
            end
            if (swap_raise) begin
                swap_req_q <= 1'b1;
            end
        end
    end

    // reload and answer
    // The core's answer is sampled into a stage and taken two cycles later,
    // once the answer level sampled after the data still shows it. A core
    // reset clears the data and the level together, so a sample that caught
    // part of that clear is never taken, and the request stays up for the
    // core's next answer.
    reg        staged_q;
    reg [1:0]  stage_age_q;
    reg        stage_idx_q;
    reg [55:0] stage_cap_q;

    wire answer_start = core_req_seen & !reload_ack_q;
    wire stage_start = reload_req_q & core_ack_seen & !staged_q;
    wire reload_capture = staged_q & (stage_age_q == 2'd2) & core_ack_seen;
    wire reload_commit = reload_capture & !discard_q & !answer_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_q <= 1'b0;
            stage_age_q <= 2'd0;
        end else if (stage_start) begin
            staged_q <= 1'b1;
            stage_age_q <= 2'd0;
        end else if (staged_q) begin
            if (!core_ack_seen | reload_capture) begin
                staged_q <= 1'b0;
            end
            if (stage_age_q != 2'd2) begin
                stage_age_q <= stage_age_q + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (stage_start) begin
            stage_idx_q <= core_active_idx;
            stage_cap_q <= core_active_cap;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reload_req_q <= 1'b1;
            reloading_q <= 1'b1;
        end else begin
            if (reload_capture) begin
                reload_req_q <= 1'b0;
            end
            if (!reload_req_q & !core_ack_seen) begin
                reloading_q <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reload_ack_q <= 1'b0;
        end else begin
            reload_ack_q <= core_req_seen;
        end
    end

    // an answer given while reloading carries the reset values and the copy
    // keeps them, so a later answer from the core is discarded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_q <= 1'b0;
        end else if (!reloading_q) begin
            discard_q <= 1'b0;
        end else if (answer_start) begin
            discard_q <= 1'b1;
        end
    end

    // hclk copy of the active index and capacities
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_idx_q <= 1'b0;
            active_cap_q <= 56'd0;
        end else if (answer_start & reloading_q) begin
            active_idx_q <= 1'b0;
            active_cap_q <= 56'd0;
        end else if (reload_commit) begin
            active_idx_q <= stage_idx_q;
            active_cap_q <= stage_cap_q;
        end else if (swap_finish_done) begin
            active_idx_q <= !active_idx_q;
            active_cap_q <= standby_cap;
        end
    end

    assign swap_req = swap_req_q;
    assign reload_req = reload_req_q;
    assign reload_ack = reload_ack_q;
    assign active_idx = active_idx_q;
    assign active_cap = active_cap_q;
    assign swap_pending = swap_pending_q;
    assign reload_busy = reloading_q;
    assign core_busy = core_busy_seen;
    assign swap_done_event = swap_finish_done;
    assign swap_refused_event = swap_finish_refused | swap_cancel;

endmodule
