module xc_ingress_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] ig_data,
    input  wire        ig_valid,
    input  wire        ig_start,
    input  wire [6:0]  ig_cap,
    input  wire [31:0] ig_crc,
    input  wire [5:0]  timer_slot,
    input  wire        timer_grid_lsb,
    input  wire        release_pulse,
    input  wire [5:0]  release_offset,
    input  wire        commit_pulse,
    input  wire        withdraw,
    output wire        bank_wen,
    output wire [6:0]  bank_waddr,
    output wire [63:0] bank_wdata,
    output wire        bank_wvalid,
    output wire        bank_wclear,
    output wire        bank_wclear_all,
    output wire [6:0]  bank_wclear_address,
    output wire [5:0]  offset,
    output wire        locked,
    output wire        quarantined,
    output wire        stale,
    output wire [1:0]  quarantine_count,
    output wire [15:0] crc_err_gray,
    output wire [15:0] align_err_gray
);

    // pin registers
    reg [63:0] pin_data_q;
    reg        pin_valid_q;
    reg        pin_start_q;
    reg [6:0]  pin_cap_q;
    reg [31:0] pin_crc_q;

    always @(posedge clk) begin
        pin_data_q <= ig_data;
        pin_valid_q <= ig_valid;
        pin_cap_q <= ig_cap;
        pin_crc_q <= ig_crc;
    end

    // Only the start bit is reset, so a start sampled during reset is dropped.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_start_q <= 1'b0;
        end else begin
            pin_start_q <= ig_start;
        end
    end

    // grid position
    reg [5:0]  slot_q;
    reg        half_q;
    reg [6:0]  cap_q;
    reg        started_q;
    reg        locked_q;
    reg [5:0]  offset_q;
    reg        offset_known_q;
    reg        quarantined_q;
    reg        provisional_q;

    // The timer outputs are taken in the same cycle as the pin registers, so
    // a word registered at edge e gets the timer value loaded at edge e.
    wire       last_slot = slot_q == 6'd63;
    wire       grid_complete = locked_q & last_slot;
    wire       advance = pin_start_q | started_q;
    wire [6:0] start_cap = pin_cap_q[6] ? 7'd64 : pin_cap_q;
    // The first lock after reset counts as an offset change, so a swap that
    // completes before the port has locked cannot release the quarantine.
    wire       offset_change = !offset_known_q | (timer_slot != offset_q);

    wire [5:0] slot_next = pin_start_q ? 6'd0 : slot_q + 6'd1;
    wire [6:0] cap_next = pin_start_q ? start_cap : cap_q;
    wire       locked_next = pin_start_q | (locked_q & !last_slot);
    wire       quarantine_set = pin_start_q & offset_change;
    wire       release_match = release_pulse & (offset_q == release_offset);
    // A release stays provisional until the core commits it. The core's
    // flush, which a core reset starts, withdraws a provisional release: the
    // port is quarantined again, since the core reloads the table from
    // before the swap. Both a release and a withdrawal clear every valid bit
    // of the port. At a release the bits still set belong to words from
    // before the quarantine, which the new table must never send, and at a
    // withdrawal to words that the old table was not made for.
    wire       withdrawn = withdraw & provisional_q;
    wire       released = quarantined_q & release_match & !withdraw;
    wire       quarantined_next = quarantine_set | withdrawn | (quarantined_q & !(release_match & !withdraw));
    wire       provisional_next = !quarantine_set & !withdraw & !commit_pulse & (released | provisional_q);

    wire       counted = pin_valid_q & ({1'b0, slot_next} < cap_next);
    wire       early_start = pin_start_q & locked_q & !last_slot;
    wire       missing_start = !pin_start_q & grid_complete;

    always @(posedge clk) begin
        if (advance) begin
            slot_q <= slot_next;
            cap_q <= cap_next;
            if (pin_start_q | last_slot) begin
                half_q <= timer_grid_lsb;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_q <= 1'b0;
            locked_q <= 1'b0;
            offset_q <= 6'd0;
            offset_known_q <= 1'b0;
            quarantined_q <= 1'b1;
            provisional_q <= 1'b0;
        end else begin
            started_q <= advance;
            locked_q <= locked_next;
            if (pin_start_q) begin
                offset_q <= timer_slot;
                offset_known_q <= 1'b1;
            end
            quarantined_q <= quarantined_next;
            provisional_q <= provisional_next;
        end
    end

    // quarantine causes for the QUARANTINE bit, counted modulo 4 in Gray code
    // Causes can come in consecutive clk_rad cycles, and at most three fit
    // between two hclk samples, so each sample that follows a cause differs.
    reg [1:0] quarantine_count_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quarantine_count_q <= 2'b00;
        end else if (quarantine_set | withdrawn) begin
            quarantine_count_q <= {quarantine_count_q[0], !quarantine_count_q[1]};
        end
    end

    // The core keeps a swap's table away from this bank while the flag is
    // up. It falls with the clear of a release, not before, and comes from
    // one flop because clk_core samples it.
    reg stale_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_q <= 1'b1;
        end else begin
            stale_q <= quarantined_next | released | withdrawn;
        end
    end

    // grid crc
    reg  [31:0] crc_q;
    wire [31:0] crc_base = pin_start_q ? 32'hFFFF_FFFF : crc_q;
    wire [31:0] crc_step;

    xc_crc32_64 u_crc (
        .crc_in  (crc_base),
        .data    (pin_data_q),
        .crc_out (crc_step)
    );

    always @(posedge clk) begin
        crc_q <= counted ? crc_step : crc_base;
    end

    // error events
    reg crc_error_q;
    reg align_error_q;

    wire crc_mismatch = pin_start_q & grid_complete & (pin_crc_q != ~crc_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_error_q <= 1'b0;
            align_error_q <= 1'b0;
        end else begin
            crc_error_q <= crc_mismatch;
            align_error_q <= early_start | missing_start;
        end
    end

    xc_event_counter u_crc_err_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (crc_error_q),
        .count_gray  (crc_err_gray)
    );

    xc_event_counter u_align_err_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (align_error_q),
        .count_gray  (align_err_gray)
    );

    // bank write, applied at the macro one edge later
    // For two grids after a restart that quarantines the port, a shadow
    // count keeps the old cadence and clears each valid bit when the old
    // grids would have written it, so a word is never read after its old
    // window, and the clears keep the timing that the read-phase windows
    // were derived for.
    reg        write_q;
    reg        clear_q;
    reg        clear_all_q;
    reg [7:0]  shadow_left_q;
    reg [5:0]  shadow_slot_q;
    reg        shadow_half_q;

    wire shadow_on = shadow_left_q != 8'd0;
    wire shadow_start = quarantine_set & started_q & !shadow_on;
    wire shadow_stop = released | withdrawn;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            clear_q <= 1'b0;
            clear_all_q <= 1'b0;
            shadow_left_q <= 8'd0;
        end else begin
            write_q <= advance;
            clear_q <= !shadow_stop & (shadow_start | (shadow_left_q > 8'd1));
            clear_all_q <= released | withdrawn;
            if (shadow_stop) begin
                shadow_left_q <= 8'd0;
            end else if (shadow_start) begin
                shadow_left_q <= 8'd128;
            end else if (shadow_on) begin
                shadow_left_q <= shadow_left_q - 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (shadow_start) begin
            shadow_slot_q <= slot_q + 6'd1;
            shadow_half_q <= last_slot ? timer_grid_lsb : half_q;
        end else begin
            shadow_slot_q <= shadow_slot_q + 6'd1;
            if (shadow_slot_q == 6'd63) begin
                shadow_half_q <= timer_grid_lsb;
            end
        end
    end

    reg        write_valid_q;
    reg [63:0] write_data_q;

    always @(posedge clk) begin
        write_valid_q <= counted & locked_next & !quarantined_next;
        write_data_q <= pin_data_q;
    end

    assign bank_wen = write_q;
    assign bank_waddr = {half_q, slot_q};
    assign bank_wdata = write_data_q;
    assign bank_wvalid = write_valid_q;
    assign bank_wclear = clear_q;
    assign bank_wclear_all = clear_all_q;
    assign bank_wclear_address = {shadow_half_q, shadow_slot_q};

    assign offset = offset_q;
    assign locked = locked_q;
    assign quarantined = quarantined_q;
    assign stale = stale_q;
    assign quarantine_count = quarantine_count_q;

endmodule
