module xc_slot_table (
    input  wire        wclk,
    input  wire [1:0]  wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    input  wire        rclk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    input  wire        active_idx,
    output wire [63:0] rdata
);

    wire [63:0] table0_rdata;
    wire [63:0] table1_rdata;

    xc_ram_128x64 u_table0 (
        .wclk  (wclk),
        .wen   (wen[0]),
        .waddr (waddr),
        .wdata (wdata),
        .wmask (wmask),
        .rclk  (rclk),
        .ren   (ren),
        .raddr (raddr),
        .rdata (table0_rdata)
    );

    xc_ram_128x64 u_table1 (
        .wclk  (wclk),
        .wen   (wen[1]),
        .waddr (waddr),
        .wdata (wdata),
        .wmask (wmask),
        .rclk  (rclk),
        .ren   (ren),
        .raddr (raddr),
        .rdata (table1_rdata)
    );

    // The mux follows active_idx live. The index changes at the first table
    // read edge of a grid, so a select registered at the read would still
    // pick the old table for word 0 of slot 0.
    assign rdata = active_idx ? table1_rdata : table0_rdata;

endmodule
