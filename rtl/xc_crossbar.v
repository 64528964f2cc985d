module xc_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         slot_load,
    input  wire [63:0]  slot_select,
    input  wire [7:0]   slot_second,
    input  wire [7:0]   slot_idle,
    input  wire         slot_start,
    input  wire [55:0]  slot_cap,
    input  wire [511:0] bank_rdata,
    input  wire [7:0]   bank_rvalid,
    output wire [7:0]   fifo_write,
    output wire [583:0] fifo_entry
);

    // one-hot selects are registered with the bank addresses, so only an
    // AND-OR stands between the bank outputs and the FIFO rows
    reg [63:0] select_q;
    reg [7:0]  idle_q;
    reg        start_q;
    reg [55:0] cap_q;
    reg [7:0]  second_pending_q;
    reg [7:0]  write_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_q <= 64'd0;
            idle_q <= 8'd0;
            start_q <= 1'b0;
            cap_q <= 56'd0;
            second_pending_q <= 8'd0;
            write_q <= 8'd0;
        end else begin
            if (slot_load) begin
                select_q <= slot_select;
                idle_q <= slot_idle;
                start_q <= slot_start;
                cap_q <= slot_cap;
            end
            second_pending_q <= {8{slot_load}} & slot_second;
            write_q <= ({8{slot_load}} & ~slot_second) | second_pending_q;
        end
    end

    function [63:0] select_word;
        input [7:0]   select;
        input [511:0] words;
        integer source;
        begin
            select_word = 64'd0;
            for (source = 0; source < 8; source = source + 1) begin
                select_word = select_word | ({64{select[source]}} & words[64*source +: 64]);
            end
        end
    endfunction

    genvar output_index;

    generate
        for (output_index = 0; output_index < 8; output_index = output_index + 1) begin : g_output
            wire [7:0]  select = select_q[8*output_index +: 8];
            wire [63:0] data = select_word(select, bank_rdata);
            wire        source_valid = |(select & bank_rvalid);

            assign fifo_entry[73*output_index +: 73] = {cap_q[7*output_index +: 7], start_q, idle_q[output_index] | !source_valid, data};
        end
    endgenerate

    assign fifo_write = write_q;

endmodule
