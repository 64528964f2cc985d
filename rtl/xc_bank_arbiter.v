module xc_bank_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  request,
    input  wire [55:0] address,
    output wire [7:0]  served_second,
    output wire [7:0]  lost,
    output wire        bank_ren,
    output wire [6:0]  bank_raddr,
    output wire [15:0] conflict_gray
);

    // requester rank
    reg [7:0] one_below;
    reg [7:0] two_below;
    reg [7:0] first;
    reg [7:0] second;
    reg [7:0] third;
    reg [6:0] first_address;
    reg [6:0] second_address;
    integer output_index;

    always @(*) begin
        one_below[0] = 1'b0;
        two_below[0] = 1'b0;
        for (output_index = 1; output_index < 8; output_index = output_index + 1) begin
            one_below[output_index] = one_below[output_index - 1] | request[output_index - 1];
            two_below[output_index] = two_below[output_index - 1] | (one_below[output_index - 1] & request[output_index - 1]);
        end

        first = request & ~one_below;
        second = request & one_below & ~two_below;
        third = request & two_below;

        first_address = 7'd0;
        second_address = 7'd0;
        for (output_index = 0; output_index < 8; output_index = output_index + 1) begin
            first_address = first_address | ({7{first[output_index]}} & address[7*output_index +: 7]);
            second_address = second_address | ({7{second[output_index]}} & address[7*output_index +: 7]);
        end
    end

    assign served_second = second;
    assign lost = third;

    // second read of the slot time
    reg       second_ren_q;
    reg [6:0] second_raddr_q;
    reg       conflict_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_ren_q <= 1'b0;
            second_raddr_q <= 7'd0;
            conflict_q <= 1'b0;
        end else begin
            second_ren_q <= |second;
            second_raddr_q <= second_address;
            conflict_q <= |third;
        end
    end

    assign bank_ren = (|request) | second_ren_q;
    assign bank_raddr = second_ren_q ? second_raddr_q : first_address;

    xc_event_counter u_conflict_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (conflict_q),
        .count_gray  (conflict_gray)
    );

endmodule
