module xc_event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        event_pulse,
    output reg  [15:0] count_gray
);

    reg [15:0] count;

    wire [15:0] count_next = count + 16'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
            count_gray <= 16'd0;
        end else if (event_pulse & (count != 16'hFFFF)) begin
            count <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
        end
    end

endmodule
