module grid_timer_view (
    input  wire        clk,
    input  wire        rst_n,
    output wire [5:0]  slot,
    output wire        grid_lsb,
    output wire [15:0] grid_gray
);

    // the top reads bit 0 of the binary grid number and nothing else of it
    wire [15:0] grid;

    xc_grid_timer u_grid_timer (
        .clk       (clk),
        .rst_n     (rst_n),
        .slot      (slot),
        .grid      (grid),
        .grid_gray (grid_gray)
    );

    assign grid_lsb = grid[0];

endmodule
