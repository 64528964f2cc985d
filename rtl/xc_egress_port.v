module xc_egress_port (
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        issue,
    input  wire        fifo_clear,
    input  wire        fifo_write,
    input  wire [72:0] fifo_entry,
    output wire        room,
    input  wire        clk_rad,
    input  wire        rad_rst_n,
    input  wire        read_clear,
    input  wire        read_enable,
    input  wire        grid_decide,
    input  wire        grid_continue,
    input  wire        grid_active,
    output wire        grid_ready,
    output wire [63:0] eg_data,
    output wire        eg_valid,
    output wire        eg_start,
    output wire [6:0]  eg_cap,
    output wire [31:0] eg_crc,
    output wire [15:0] underrun_gray
);

    localparam ENTRY_IDLE = 64;
    localparam ENTRY_START = 65;

    function [3:0] binary_to_gray;
        input [3:0] binary;
        begin
            binary_to_gray = binary ^ {1'b0, binary[3:1]};
        end
    endfunction

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    // write pointer, cleared only inside the flush
    reg [3:0] write_pointer_q;
    reg [3:0] write_gray_q;

    wire [3:0] write_pointer_next = write_pointer_q + 4'd1;

    always @(posedge clk_core) begin
        if (fifo_clear) begin
            write_pointer_q <= 4'd0;
            write_gray_q <= 4'd0;
        end else if (fifo_write) begin
            write_pointer_q <= write_pointer_next;
            write_gray_q <= binary_to_gray(write_pointer_next);
        end
    end

    // the rows have no reset, because a row is read only after the
    // synchronized write pointer has passed it
    wire [72:0] row_entry [0:7];

    genvar row;

    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            wire       row_clock;
            reg [72:0] entry_q;

            xc_clock_gate u_clock_gate (
                .clk         (clk_core),
                .enable      (fifo_write & (write_pointer_q[2:0] == row)),
                .test_enable (scan_en),
                .gclk        (row_clock)
            );

            always @(posedge row_clock) begin
                entry_q <= fifo_entry;
            end

            assign row_entry[row] = entry_q;
        end
    endgenerate

    // credits
    wire [3:0] read_gray_seen;
    reg  [3:0] issued_q;
    reg        room_q;

    wire [3:0] outstanding = issued_q - gray_to_binary(read_gray_seen);

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            issued_q <= 4'd0;
            room_q <= 1'b0;
        end else begin
            if (fifo_clear) begin
                issued_q <= 4'd0;
            end else if (issue) begin
                issued_q <= issued_q + 4'd1;
            end
            room_q <= issue ? (outstanding < 4'd7) : (outstanding < 4'd8);
        end
    end

    assign room = room_q;

    // read side
    wire [3:0] write_gray_seen;

    xc_sync #(
        .WIDTH       (4),
        .RESET_VALUE (0)
    ) u_write_pointer_sync (
        .clk   (clk_rad),
        .rst_n (rad_rst_n),
        .d     (write_gray_q),
        .q     (write_gray_seen)
    );

    reg [3:0] read_pointer_q;
    reg [3:0] read_gray_q;
    reg       take_q;
    reg       send_q;
    reg       discard_q;

    wire [72:0] head = row_entry[read_pointer_q[2:0]];
    wire [3:0]  read_pointer_next = read_pointer_q + {3'd0, take_q};
    wire [72:0] head_next = row_entry[read_pointer_next[2:0]];
    wire        head_next_start = head_next[ENTRY_START];
    wire [3:0]  count_next = gray_to_binary(write_gray_seen) - read_pointer_next;
    wire        present_next = count_next != 4'd0;

    assign grid_ready = head_next_start & (count_next > 4'd1);

    wire sending = read_enable & send_q;
    wire underrun = read_enable & grid_active & !send_q & !discard_q;
    wire discard_next = grid_continue & (discard_q | underrun);
    wire send_next = grid_decide | (grid_continue & present_next & !discard_next);
    wire skip_next = read_enable & present_next & !head_next_start & (discard_next | !(grid_decide | grid_continue));
    wire take_next = send_next | skip_next;

    // the published pointer includes the entry committed for the next edge.
    // it still moves one Gray step per clk_rad cycle, because an entry is
    // committed only in the cycle before it is read
    wire [3:0] read_published = read_pointer_next + {3'd0, take_next};

    // read pointer, cleared only inside the flush
    always @(posedge clk_rad) begin
        if (read_clear) begin
            read_pointer_q <= 4'd0;
            read_gray_q <= 4'd0;
        end else begin
            read_pointer_q <= read_pointer_next;
            read_gray_q <= binary_to_gray(read_published);
        end
    end

    always @(posedge clk_rad or negedge rad_rst_n) begin
        if (!rad_rst_n) begin
            take_q <= 1'b0;
            send_q <= 1'b0;
            discard_q <= 1'b0;
        end else if (read_clear) begin
            take_q <= 1'b0;
            send_q <= 1'b0;
            discard_q <= 1'b0;
        end else begin
            take_q <= take_next;
            send_q <= send_next;
            discard_q <= discard_next;
        end
    end

    xc_sync #(
        .WIDTH       (4),
        .RESET_VALUE (0)
    ) u_read_pointer_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (read_gray_q),
        .q     (read_gray_seen)
    );

    // output registers
    wire [63:0] head_data = head[63:0];
    wire        head_idle = head[ENTRY_IDLE];
    wire        head_start = head[ENTRY_START];
    wire [6:0]  head_cap = head[72:66];
    wire        send_valid = sending & !head_idle;
    wire        send_start = sending & head_start;

    reg  [63:0] eg_data_q;
    reg         eg_valid_q;
    reg         eg_start_q;
    reg  [6:0]  eg_cap_q;
    reg  [31:0] eg_crc_q;
    reg  [31:0] crc_q;

    // the CRC runs one word behind, from the output registers, to keep the
    // XOR tree off the row multiplexer. the last word of a grid is still in
    // eg_data_q when the next start word loads, so eg_crc takes crc_next
    wire [31:0] crc_base = eg_start_q ? 32'hFFFF_FFFF : crc_q;
    wire [31:0] crc_step;
    wire [31:0] crc_next = eg_valid_q ? crc_step : crc_base;

    xc_crc32_64 u_crc (
        .crc_in  (crc_base),
        .data    (eg_data_q),
        .crc_out (crc_step)
    );

    always @(posedge clk_rad or negedge rad_rst_n) begin
        if (!rad_rst_n) begin
            eg_data_q <= 64'd0;
            eg_valid_q <= 1'b0;
            eg_start_q <= 1'b0;
            eg_cap_q <= 7'd0;
            eg_crc_q <= 32'd0;
            crc_q <= 32'hFFFF_FFFF;
        end else begin
            eg_data_q <= send_valid ? head_data : 64'd0;
            eg_valid_q <= send_valid;
            eg_start_q <= send_start;
            if (send_start) begin
                eg_cap_q <= head_cap;
                eg_crc_q <= ~crc_next;
            end
            if (read_clear) begin
                crc_q <= 32'hFFFF_FFFF;
            end else begin
                crc_q <= crc_next;
            end
        end
    end

    assign eg_data = eg_data_q;
    assign eg_valid = eg_valid_q;
    assign eg_start = eg_start_q;
    assign eg_cap = eg_cap_q;
    assign eg_crc = eg_crc_q;

    xc_event_counter u_underrun_counter (
        .clk         (clk_rad),
        .rst_n       (rad_rst_n),
        .event_pulse (underrun),
        .count_gray  (underrun_gray)
    );

endmodule
