module xc_swap_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        swap_req,
    input  wire [15:0] swap_grid,
    input  wire [55:0] swap_cap,
    input  wire [47:0] swap_offset,
    input  wire        host_reload_req,
    input  wire        host_reload_ack,
    input  wire        host_active_idx,
    input  wire [55:0] host_active_cap,
    input  wire        grid_begin,
    input  wire [15:0] grid_number,
    input  wire [15:0] grid_now,
    input  wire        timer_restart,
    input  wire        core_busy,
    input  wire        quarantine_release_ack,
    input  wire        release_commit_ack,
    input  wire [7:0]  port_stale,
    output wire        active_idx,
    output wire [55:0] active_cap,
    output wire        quarantine_release,
    output wire [47:0] release_offset,
    output wire        release_commit,
    output wire        swap_done,
    output wire        swap_refused,
    output wire        reload_req,
    output wire        reload_ack,
    output wire        status_busy,
    output wire [7:0]  source_blocked,
    output wire        alive
);

    localparam [2:0] SWAP_IDLE = 3'd0;
    localparam [2:0] SWAP_CHECK = 3'd1;
    localparam [2:0] SWAP_ARMED = 3'd2;
    localparam [2:0] SWAP_COMMIT = 3'd3;
    localparam [2:0] SWAP_ANSWER = 3'd4;

    wire swap_req_seen;
    wire host_req_seen;
    wire host_ack_seen;
    wire release_ack_seen;
    wire commit_ack_seen;

    reg  [2:0]  swap_state_q;
    reg  [2:0]  commit_count_q;
    reg  [15:0] swap_grid_q;
    reg  [55:0] swap_cap_q;
    reg  [47:0] swap_offset_q;
    reg         swap_done_q;
    reg         swap_refused_q;
    reg         active_idx_q;
    reg  [55:0] active_cap_q;
    reg         release_q;
    reg         release_waiting_q;
    reg  [47:0] release_offset_q;
    reg         commit_owed_q;
    reg         commit_q;
    reg         reload_req_q;
    reg         reloading_q;
    reg         reload_ack_q;
    reg         grid_running_q;
    reg         status_busy_q;

    // handshake levels from hclk
    xc_sync u_swap_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (swap_req),
        .q     (swap_req_seen)
    );

    xc_sync u_host_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_reload_req),
        .q     (host_req_seen)
    );

    xc_sync u_host_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (host_reload_ack),
        .q     (host_ack_seen)
    );

    // The acknowledge counts as high until it is seen low, so after a core
    // reset no release starts while the rad side may still show an old one.
    xc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_release_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (quarantine_release_ack),
        .q     (release_ack_seen)
    );

    xc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_commit_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (release_commit_ack),
        .q     (commit_ack_seen)
    );

    // grid arithmetic, modulo 65536
    wire [15:0] grids_ahead = swap_grid_q - grid_now;
    wire [15:0] grids_behind = grid_number - swap_grid_q;
    wire grid_passed = (grids_ahead == 16'd0) | grids_ahead[15];
    wire grid_due = !grids_behind[15];

    // an AHB reset drops the request line
    wire swap_dropped = !swap_req_seen;
    // A new request waits until the release of the last swap has been
    // committed, so that releases and commits reach clk_rad in turn.
    wire commit_idle = !commit_q & !commit_ack_seen;
    wire swap_take = swap_req_seen & !release_waiting_q & !commit_owed_q & commit_idle;
    wire swap_capture = (swap_state_q == SWAP_IDLE) & swap_take;
    wire swap_refuse_now = reloading_q | core_busy | timer_restart | grid_passed;
    wire swap_armed = (swap_state_q == SWAP_ARMED) & !swap_dropped;
    wire swap_apply = swap_armed & !timer_restart & grid_begin & grid_due;

    // hclk's answer is sampled into a stage and used from two cycles later,
    // once the answer level sampled after the data still shows it, so a
    // sample that an AHB reset cleared in part is never used
    reg        staged_q;
    reg [1:0]  stage_age_q;
    reg        stage_idx_q;
    reg [55:0] stage_cap_q;

    wire stage_start = reload_req_q & host_ack_seen & !staged_q;
    wire stage_ready = staged_q & (stage_age_q == 2'd2) & host_ack_seen;

    // a reload that lands while a grid runs waits for the next grid_begin
    wire reload_apply = reload_req_q & stage_ready & (!grid_running_q | grid_begin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_q <= 1'b0;
            stage_age_q <= 2'd0;
        end else if (stage_start) begin
            staged_q <= 1'b1;
            stage_age_q <= 2'd0;
        end else if (staged_q) begin
            if (!host_ack_seen | reload_apply) begin
                staged_q <= 1'b0;
            end
            if (stage_age_q != 2'd2) begin
                stage_age_q <= stage_age_q + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (stage_start) begin
            stage_idx_q <= host_active_idx;
            stage_cap_q <= host_active_cap;
        end
    end

    // swap agent
    // SWAP_DONE is raised towards hclk 8 core cycles after the swap applies.
    // A core reset before that leaves hclk with the old table, which the core
    // reloads, so the swap is undone and reported as SWAP_REFUSED. The
    // request data are no longer needed once the swap has applied, so a
    // dropped request does not stop it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_state_q <= SWAP_IDLE;
            commit_count_q <= 3'd0;
            swap_done_q <= 1'b0;
            swap_refused_q <= 1'b0;
        end else begin
            case (swap_state_q)
                SWAP_IDLE: begin
                    if (swap_take) begin
                        swap_state_q <= SWAP_CHECK;
                    end
                end
                SWAP_CHECK: begin
                    if (swap_dropped) begin
                        swap_state_q <= SWAP_IDLE;
                    end else if (swap_refuse_now) begin
                        swap_refused_q <= 1'b1;
                        swap_state_q <= SWAP_ANSWER;
                    end else begin
                        swap_state_q <= SWAP_ARMED;
                    end
                end
                SWAP_ARMED: begin
                    if (swap_dropped) begin
                        swap_state_q <= SWAP_IDLE;
                    end else if (timer_restart) begin
                        swap_refused_q <= 1'b1;
                        swap_state_q <= SWAP_ANSWER;
                    end else if (swap_apply) begin
                        commit_count_q <= 3'd0;
                        swap_state_q <= SWAP_COMMIT;
                    end
                end
                SWAP_COMMIT: begin
                    commit_count_q <= commit_count_q + 3'd1;
                    if (commit_count_q == 3'd7) begin
                        swap_done_q <= 1'b1;
                        swap_state_q <= SWAP_ANSWER;
                    end
                end
                default: begin
                    if (!swap_req_seen) begin
                        swap_done_q <= 1'b0;
                        swap_refused_q <= 1'b0;
                        swap_state_q <= SWAP_IDLE;
                    end
                end
            endcase
        end
    end

    // request data, held by hclk while the request is up
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_grid_q <= 16'd0;
            swap_cap_q <= 56'd0;
            swap_offset_q <= 48'd0;
        end else if (swap_capture) begin
            swap_grid_q <= swap_grid;
            swap_cap_q <= swap_cap;
            swap_offset_q <= swap_offset;
        end
    end

    // active index and capacities
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_idx_q <= 1'b0;
            active_cap_q <= 56'd0;
        end else if (reload_apply) begin
            active_idx_q <= stage_idx_q;
            active_cap_q <= stage_cap_q;
        end else if (swap_apply) begin
            active_idx_q <= !active_idx_q;
            active_cap_q <= swap_cap_q;
        end
    end

    // quarantine release, four-phase towards clk_rad
    // The rad side takes a release as provisional. It becomes final with the
    // commit below, sent once hclk has taken SWAP_DONE. A core reset before
    // the commit reaches clk_rad withdraws it there (during the flush), so a
    // swap that the reset undoes leaves its ports quarantined.
    wire release_idle = !release_q & !release_ack_seen;
    wire release_start = release_idle & (swap_apply | (release_waiting_q & !timer_restart));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_q <= 1'b0;
        end else if (release_start) begin
            release_q <= 1'b1;
        end else if (release_ack_seen) begin
            release_q <= 1'b0;
        end
    end

    // A swap that completes while the previous release is still in its
    // handshake waits here, and a new swap request is not taken meanwhile
    // because swap_offset_q still holds the offsets. A rad reset drops it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_waiting_q <= 1'b0;
        end else if (release_start | timer_restart) begin
            release_waiting_q <= 1'b0;
        end else if (swap_apply) begin
            release_waiting_q <= 1'b1;
        end
    end

    // commit, four-phase towards clk_rad, after the release's own handshake
    // has ended, so that clk_rad sees the release first
    wire hclk_took_done = (swap_state_q == SWAP_ANSWER) & swap_done_q & !swap_req_seen;
    wire commit_start = commit_idle & commit_owed_q & !release_waiting_q & release_idle & !timer_restart;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_owed_q <= 1'b0;
        end else if (commit_start | timer_restart) begin
            commit_owed_q <= 1'b0;
        end else if (hclk_took_done) begin
            commit_owed_q <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_q <= 1'b0;
        end else if (commit_start) begin
            commit_q <= 1'b1;
        end else if (commit_ack_seen) begin
            commit_q <= 1'b0;
        end
    end

    // No reset, so a core reset cannot move the offsets while the rad side
    // may still be capturing them for a request it has already seen.
    always @(posedge clk) begin
        if (release_start) begin
            release_offset_q <= swap_offset_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_running_q <= 1'b0;
        end else if (core_busy) begin
            grid_running_q <= 1'b0;
        end else if (grid_begin) begin
            grid_running_q <= 1'b1;
        end
    end

    // reload after a core reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reload_req_q <= 1'b1;
            reloading_q <= 1'b1;
        end else begin
            if (reload_apply) begin
                reload_req_q <= 1'b0;
            end
            if (!reload_req_q & !host_ack_seen) begin
                reloading_q <= 1'b0;
            end
        end
    end

    // answer the hclk reload after the core copy is reloaded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reload_ack_q <= 1'b0;
        end else if (!host_req_seen) begin
            reload_ack_q <= 1'b0;
        end else if (!reloading_q) begin
            reload_ack_q <= 1'b1;
        end
    end

    // busy level for STATUS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_busy_q <= 1'b1;
        end else begin
            status_busy_q <= core_busy | reloading_q;
        end
    end

    // sources held back from a new table
    // A swap blocks every port that the core sees quarantined when it
    // applies, which covers every quarantine up to the timer edge that starts
    // the grid, because the flags cross as the grid number does and the apply
    // comes two edges later. A port stays blocked until its flag falls, which
    // a release does at the clear of its bank, so no word from before the
    // quarantine reaches the new table. A core reset blocks every port that
    // is still quarantined.
    wire [7:0] stale_seen;

    xc_sync #(
        .WIDTH       (8),
        .RESET_VALUE (8'hFF)
    ) u_stale_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (port_stale),
        .q     (stale_seen)
    );

    reg [7:0] source_blocked_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_blocked_q <= 8'hFF;
        end else begin
            source_blocked_q <= stale_seen & (source_blocked_q | {8{swap_apply}});
        end
    end

    // reset state for hclk, held low long enough for hclk to see every core reset
    reg [3:0] alive_count_q;
    reg       alive_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive_count_q <= 4'd0;
            alive_q <= 1'b0;
        end else begin
            if (alive_count_q != 4'd15) begin
                alive_count_q <= alive_count_q + 4'd1;
            end
            alive_q <= alive_count_q == 4'd15;
        end
    end

    assign active_idx = active_idx_q;
    assign active_cap = active_cap_q;
    assign quarantine_release = release_q;
    assign release_offset = release_offset_q;
    assign release_commit = commit_q;
    assign swap_done = swap_done_q;
    assign swap_refused = swap_refused_q;
    assign reload_req = reload_req_q;
    assign reload_ack = reload_ack_q;
    assign status_busy = status_busy_q;
    assign source_blocked = source_blocked_q;
    assign alive = alive_q;

endmodule
