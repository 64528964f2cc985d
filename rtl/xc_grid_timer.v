module xc_grid_timer (
    input  wire        clk,
    input  wire        rst_n,
    output wire [5:0]  slot,
    output wire [15:0] grid,
    output wire [15:0] grid_gray
);

    reg        rst_delayed_n_q;
    reg [5:0]  slot_q;
    reg [15:0] grid_q;
    reg [15:0] grid_gray_q;

    wire [15:0] grid_next = grid_q + 16'd1;

    // The counters see the reset one edge late and clear synchronously. The
    // flush request therefore rises at least one clk_rad cycle before the core
    // can see the grid number jump.
    always @(posedge clk) begin
        rst_delayed_n_q <= rst_n;
    end

    always @(posedge clk) begin
        if (!rst_delayed_n_q) begin
            slot_q <= 6'd0;
            grid_q <= 16'd0;
            grid_gray_q <= 16'd0;
        end else begin
            slot_q <= slot_q + 6'd1;
            if (slot_q == 6'd63) begin
                grid_q <= grid_next;
                grid_gray_q <= grid_next ^ {1'b0, grid_next[15:1]};
            end
        end
    end

    assign slot = slot_q;
    assign grid = grid_q;
    assign grid_gray = grid_gray_q;

endmodule
