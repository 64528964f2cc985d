module xc_crc32_64 (
    input  wire [31:0] crc_in,
    input  wire [63:0] data,
    output wire [31:0] crc_out
);

    localparam [31:0] POLYNOMIAL = 32'h04C1_1DB7;

    // one serial step per data bit, most significant bit first
    function [31:0] advance;
        input [31:0] state;
        input [63:0] word;
        integer bit_index;
        reg feedback;
        begin
            advance = state;
            for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1) begin
                feedback = advance[31] ^ word[bit_index];
                advance = {advance[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
            end
        end
    endfunction

    assign crc_out = advance(crc_in, data);

endmodule
