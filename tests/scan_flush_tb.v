`timescale 1ns / 1ps

module scan_flush_tb;

    localparam integer CHAINS = 16;
    localparam integer EXTRA_BITS = 256;
    localparam real PERIOD = 10.0;

    reg         clock;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    reg  [31:0] lengths [0:CHAINS-1];
    integer     errors [0:CHAINS-1];
    integer     compared [0:CHAINS-1];
    integer     first_error [0:CHAINS-1];
    integer     longest;
    integer     chain;
    integer     edge_count;
    integer     source;
    reg         expected;
    reg [1023:0] chain_file;

    halmstad_xc dut (
        .clk_core      (clock),
        .clk_rad       (clock),
        .hclk          (clock),
        .rst_core_n    (1'b1),
        .rst_rad_n     (1'b1),
        .rst_ahb_n     (1'b1),
        .ig_data       (512'd0),
        .ig_valid      (8'd0),
        .ig_start      (8'd0),
        .ig_cap        (56'd0),
        .ig_crc        (256'd0),
        .eg_data       (),
        .eg_valid      (),
        .eg_start      (),
        .eg_cap        (),
        .eg_crc        (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    (),
        .ahb_irq       (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // bit t of the pattern shifted into a chain
    function pattern;
        input integer chain_index;
        input integer t;
        reg [31:0] mixed;
        begin
            mixed = t * 32'h9E3779B1 ^ (chain_index + 1) * 32'h85EBCA77;
            mixed = mixed ^ (mixed >> 15);
            mixed = mixed * 32'h2C1B3C6D;
            mixed = mixed ^ (mixed >> 12);
            pattern = mixed[20];
        end
    endfunction

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("FAIL setup: no +chains=FILE with the chain lengths");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lengths[chain] = 0;
            errors[chain] = 0;
            compared[chain] = 0;
            first_error[chain] = -1;
        end
        $readmemh(chain_file, lengths);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end

        clock = 1'b0;
        scan_in = 16'd0;

        // each bit is driven at a falling edge, taken by the rising edge that
        // follows, and scan_out is strobed at the next falling edge
        for (edge_count = 0; edge_count < longest + EXTRA_BITS; edge_count = edge_count + 1) begin
            #(PERIOD / 2);
            clock = 1'b0;
            if (edge_count > 0) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    source = edge_count - lengths[chain];
                    if (lengths[chain] > 0 && source >= 0) begin
                        // every link of an ASAP7 scan chain leaves through QN
                        expected = pattern(chain, source) ^ lengths[chain][0];
                        compared[chain] = compared[chain] + 1;
                        if (scan_out[chain] !== expected) begin
                            if (errors[chain] == 0) begin
                                first_error[chain] = source;
                            end
                            errors[chain] = errors[chain] + 1;
                        end
                    end
                end
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern(chain, edge_count);
            end
            #(PERIOD / 2);
            clock = 1'b1;
        end
        #(PERIOD / 2);

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (lengths[chain] == 0) begin
                $display("FAIL chain %0d: no length in the chain map", chain);
            end else if (errors[chain] == 0 && compared[chain] >= EXTRA_BITS && lengths[chain][0]) begin
                $display("pass chain %0d: length %0d, %0d bits out inverted as shifted in", chain,
                    lengths[chain], compared[chain]);
            end else if (errors[chain] == 0 && compared[chain] >= EXTRA_BITS) begin
                $display("pass chain %0d: length %0d, %0d bits out as shifted in", chain,
                    lengths[chain], compared[chain]);
            end else begin
                $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong, first at bit %0d", chain,
                    lengths[chain], errors[chain], compared[chain], first_error[chain]);
            end
        end
        $finish;
    end

endmodule
