`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RADIO_PERIOD = 2.0;
    localparam real HOST_PERIOD = 4.0;

    reg clk_core;
    reg clk_rad;
    reg hclk;
    reg rst_core_n;
    reg rst_rad_n;
    reg rst_ahb_n;
    reg checking;

    wire [511:0] eg_data;
    wire [7:0]   eg_valid;
    wire [7:0]   eg_start;
    wire [55:0]  eg_cap;
    wire [255:0] eg_crc;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [31:0]  ahb_hrdata;
    wire         ahb_irq;
    wire [15:0]  scan_out;

    integer unknown_events;
    integer port;
    real    run_ns;
    real    watched_from;

    halmstad_xc dut (
        .clk_core      (clk_core),
        .clk_rad       (clk_rad),
        .hclk          (hclk),
        .rst_core_n    (rst_core_n),
        .rst_rad_n     (rst_rad_n),
        .rst_ahb_n     (rst_ahb_n),
        .ig_data       (512'd0),
        .ig_valid      (8'd0),
        .ig_start      (8'd0),
        .ig_cap        (56'd0),
        .ig_crc        (256'd0),
        .eg_data       (eg_data),
        .eg_valid      (eg_valid),
        .eg_start      (eg_start),
        .eg_cap        (eg_cap),
        .eg_crc        (eg_crc),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_irq       (ahb_irq),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // the three clocks start at unrelated phases
    initial begin
        clk_core = 1'b0;
        #0.13;
        forever #(CORE_PERIOD / 2) clk_core = !clk_core;
    end

    initial begin
        clk_rad = 1'b0;
        #0.41;
        forever #(RADIO_PERIOD / 2) clk_rad = !clk_rad;
    end

    initial begin
        hclk = 1'b0;
        #1.07;
        forever #(HOST_PERIOD / 2) hclk = !hclk;
    end

    // one line per signal, however often it is unknown
    reg [15:0] reported;

    task report;
        input integer index;
        input [8*16-1:0] name;
        input integer bit_count;
        begin
            unknown_events = unknown_events + 1;
            if (!reported[index]) begin
                reported[index] = 1'b1;
                $display("FAIL %0s: unknown at %0.3f ns (%0d bits)", name, $realtime, bit_count);
            end
        end
    endtask

    function integer unknown_bits;
        input [511:0] value;
        input integer width;
        integer i;
        begin
            unknown_bits = 0;
            for (i = 0; i < width; i = i + 1) begin
                if (value[i] === 1'bx || value[i] === 1'bz) begin
                    unknown_bits = unknown_bits + 1;
                end
            end
        end
    endfunction

    task check_outputs;
        integer bits;
        begin
            if (unknown_bits(ahb_hreadyout, 1)) report(0, "ahb_hreadyout", 1);
            if (unknown_bits(ahb_hresp, 1)) report(1, "ahb_hresp", 1);
            if (unknown_bits(ahb_irq, 1)) report(2, "ahb_irq", 1);
            bits = unknown_bits(eg_valid, 8);
            if (bits) report(3, "eg_valid", bits);
            bits = unknown_bits(eg_start, 8);
            if (bits) report(4, "eg_start", bits);
            bits = unknown_bits(scan_out, 16);
            if (bits) report(5, "scan_out", bits);
            // payload of a port counts once its valid is known
            for (port = 0; port < 8; port = port + 1) begin
                if (!unknown_bits(eg_valid[port], 1)) begin
                    bits = unknown_bits(eg_data[64*port +: 64], 64);
                    if (bits) report(6, "eg_data", bits);
                    bits = unknown_bits(eg_cap[7*port +: 7], 7);
                    if (bits) report(7, "eg_cap", bits);
                    bits = unknown_bits(eg_crc[32*port +: 32], 32);
                    if (bits) report(8, "eg_crc", bits);
                end
            end
        end
    endtask

    always @(ahb_hreadyout or ahb_hresp or ahb_irq or eg_valid or eg_start or scan_out or eg_data or eg_cap or eg_crc or checking) begin
        if (checking) begin
            check_outputs;
        end
    end

    initial begin
        unknown_events = 0;
        reported = 16'd0;
        checking = 1'b0;
        if (!$value$plusargs("run_ns=%f", run_ns)) begin
            run_ns = 5000.0;
        end
        rst_core_n = 1'b1;
        rst_rad_n = 1'b1;
        rst_ahb_n = 1'b1;

        // every reset asserted, then the outputs are watched from 24 ns into
        // the reset, which is six hclk cycles, to the end of the run
        #10;
        rst_core_n = 1'b0;
        rst_rad_n = 1'b0;
        rst_ahb_n = 1'b0;
        #24;
        checking = 1'b1;
        watched_from = $realtime;
        #76;
        rst_ahb_n = 1'b1;
        #13;
        rst_rad_n = 1'b1;
        #7;
        rst_core_n = 1'b1;
        #(run_ns);

        if (!reported[0]) $display("pass ahb_hreadyout: known");
        if (!reported[1]) $display("pass ahb_hresp: known");
        if (!reported[2]) $display("pass ahb_irq: known");
        if (!reported[3]) $display("pass eg_valid: known");
        if (!reported[4]) $display("pass eg_start: known");
        if (!reported[5]) $display("pass scan_out: known");
        if (!reported[6]) $display("pass eg_data: known wherever eg_valid is");
        if (!reported[7]) $display("pass eg_cap: known wherever eg_valid is");
        if (!reported[8]) $display("pass eg_crc: known wherever eg_valid is");
        $display("info %0d unknown events from %0.1f ns to %0.1f ns", unknown_events, watched_from, $realtime);
        $finish;
    end

endmodule
