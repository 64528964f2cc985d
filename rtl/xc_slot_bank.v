module xc_slot_bank (
    input  wire        wclk,
    input  wire        wrst_n,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        wvalid,
    input  wire        wclear,
    input  wire        wclear_all,
    input  wire [6:0]  wclear_address,
    input  wire        rclk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    output wire        rvalid
);

    // Only valid words reach the macro. A quarantined port writes at its new
    // offset, out of step with the old table's reads, and must not change a
    // word that the old table may still be reading.
    xc_ram_128x64 u_ram (
        .wclk  (wclk),
        .wen   (wen & wvalid),
        .waddr (waddr),
        .wdata (wdata),
        .wmask ({64{1'b1}}),
        .rclk  (rclk),
        .ren   (ren),
        .raddr (raddr),
        .rdata (rdata)
    );

    // validity store
    // The write of an edge keeps its bit over a clear, which at a release
    // is the first valid word.
    reg [127:0] valid_q;

    always @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            valid_q <= 128'd0;
        end else begin
            if (wclear_all) begin
                valid_q <= 128'd0;
            end else if (wclear) begin
                valid_q[wclear_address] <= 1'b0;
            end
            if (wen) begin
                valid_q[waddr] <= wvalid;
            end
        end
    end

    // The valid bits are read on clk_core without a synchronizer, which is safe
    // because the read-phase windows never read a word close to its write. The
    // mux follows the address register to stay off the one-cycle path into raddr.
    reg [6:0] read_address_q;

    always @(posedge rclk) begin
        if (ren) begin
            read_address_q <= raddr;
        end
    end

    assign rvalid = valid_q[read_address_q];

endmodule
