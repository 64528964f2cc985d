module xc_ahb_slave (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata,
    output wire         irq,
    output wire [1:0]   table_wen,
    output wire [6:0]   table_waddr,
    output wire [63:0]  table_wdata,
    output wire [63:0]  table_wmask,
    output wire         swap_start,
    output wire [15:0]  swap_grid,
    output wire [55:0]  standby_cap,
    output wire [47:0]  standby_offset,
    input  wire         active_idx,
    input  wire [55:0]  active_cap,
    input  wire         swap_pending,
    input  wire         reload_busy,
    input  wire         core_busy,
    input  wire         rad_reset,
    input  wire         counts_ready,
    input  wire [15:0]  grid,
    input  wire [527:0] count_gray,
    input  wire [63:0]  port_status,
    input  wire         port_status_valid,
    input  wire [7:0]   irq_set
);

    localparam [31:0] ID_VALUE = 32'h4858_0002;

    reg         hreadyout_q;
    reg         hresp_q;
    reg  [31:0] hrdata_q;
    reg         irq_q;
    reg         write_table_q;
    reg         write_mask_q;
    reg         write_swap_q;
    reg         write_irq_status_q;
    reg         write_irq_enable_q;
    reg         write_standby_q;
    reg         write_standby_offset_q;
    reg  [7:0]  write_addr_q;
    reg  [3:0]  write_lanes_q;
    reg  [31:0] table_mask_q;
    reg  [15:0] swap_grid_q;
    reg  [7:0]  irq_status_q;
    reg  [7:0]  irq_enable_q;
    reg  [55:0] standby_cap_q;
    reg  [47:0] standby_offset_q;
    reg  [1:0]  table_wen_q;
    reg  [6:0]  table_waddr_q;
    reg         table_half_q;
    reg  [31:0] table_wdata_q;
    reg  [31:0] table_wmask_q;
    reg  [31:0] read_value;

    // address phase decode
    wire accept = hsel & hready & htrans[1];
    wire in_table = (haddr[11:10] == 2'b00);
    wire in_block = (haddr[11:8] == 4'h4);
    wire at_slip = (haddr == 12'h500);
    wire [2:0] group = haddr[7:5];
    wire [2:0] item = haddr[4:2];
    wire word_access = (hsize == 3'd2) & (haddr[1:0] == 2'b00);

    wire in_first_group = in_block & (group == 3'd0);
    wire sel_mask = in_first_group & (item == 3'd2);
    wire sel_swap = in_first_group & (item == 3'd3);
    wire sel_grid = in_first_group & (item == 3'd4);
    wire sel_irq_status = in_first_group & (item == 3'd5);
    wire sel_irq_enable = in_first_group & (item == 3'd6);
    wire sel_standby = in_block & (group == 3'd1);
    wire sel_standby_offset = (haddr[11:5] == 7'h29);
    wire sel_port = in_block & (group == 3'd3);
    wire sel_count = (in_block & group[2]) | at_slip;
    wire mapped = (in_block & !(in_first_group & (item == 3'd7))) | at_slip | sel_standby_offset;
    wire writable = sel_mask | sel_swap | sel_irq_status | sel_irq_enable | sel_standby | sel_standby_offset;

    wire table_size_ok = (hsize == 3'd0) | ((hsize == 3'd1) & !haddr[0]) | word_access;
    wire [3:0] halfword_lanes = haddr[1] ? 4'b1100 : 4'b0011;
    wire [3:0] byte_lanes = (hsize == 3'd0) ? (4'b0001 << haddr[1:0]) : (hsize == 3'd1) ? halfword_lanes : 4'b1111;

    // a SWAP write still in its data phase already counts as pending
    wire pending_view = swap_pending | write_swap_q;
    wire standby_blocked = pending_view | reload_busy | core_busy;
    wire port_unknown = rad_reset | !port_status_valid;

    wire table_error = !table_size_ok | (hwrite & standby_blocked);
    wire guard_error = hwrite & (sel_swap | sel_standby | sel_standby_offset) & standby_blocked;
    wire source_error = (sel_port & port_unknown) | ((sel_grid | sel_count) & !counts_ready);
    wire register_error = !word_access | !mapped | (hwrite & !writable) | guard_error | source_error;
    wire transfer_error = in_table ? table_error : register_error;

    wire accept_write = accept & hwrite & !transfer_error;
    wire accept_read = accept & !hwrite & !transfer_error;

    // data phase of a write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_table_q <= 1'b0;
            write_mask_q <= 1'b0;
            write_swap_q <= 1'b0;
            write_irq_status_q <= 1'b0;
            write_irq_enable_q <= 1'b0;
            write_standby_q <= 1'b0;
            write_standby_offset_q <= 1'b0;
        end else begin
            write_table_q <= accept_write & in_table;
            write_mask_q <= accept_write & sel_mask;
            write_swap_q <= accept_write & sel_swap;
            write_irq_status_q <= accept_write & sel_irq_status;
            write_irq_enable_q <= accept_write & sel_irq_enable;
            write_standby_q <= accept_write & sel_standby;
            write_standby_offset_q <= accept_write & sel_standby_offset;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr_q <= 8'd0;
            write_lanes_q <= 4'd0;
        end else if (accept_write) begin
            write_addr_q <= haddr[9:2];
            write_lanes_q <= byte_lanes;
        end
    end

    // register values as seen by a read in the next transfer
    wire [31:0] table_mask_view = write_mask_q ? hwdata : table_mask_q;
    wire [15:0] swap_grid_view = write_swap_q ? hwdata[15:0] : swap_grid_q;
    wire [7:0]  irq_enable_view = write_irq_enable_q ? hwdata[7:0] : irq_enable_q;
    wire [7:0]  irq_clear = write_irq_status_q ? hwdata[7:0] : 8'd0;
    wire [7:0]  irq_status_view = (irq_status_q & ~irq_clear) | irq_set;
    wire [55:0] standby_cap_view;
    wire [47:0] standby_offset_view;

    genvar output_index;
    generate
        for (output_index = 0; output_index < 8; output_index = output_index + 1) begin : g_standby
            wire hit = write_standby_q & (write_addr_q[2:0] == output_index);

            assign standby_cap_view[7*output_index+6:7*output_index] = hit ? hwdata[6:0] : standby_cap_q[7*output_index+6:7*output_index];
        end
    endgenerate

    genvar port_index;
    generate
        for (port_index = 0; port_index < 8; port_index = port_index + 1) begin : g_standby_offset
            wire hit = write_standby_offset_q & (write_addr_q[2:0] == port_index);

            assign standby_offset_view[6*port_index+5:6*port_index] = hit ? hwdata[5:0] : standby_offset_q[6*port_index+5:6*port_index];
        end
    endgenerate

    // registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_mask_q <= 32'hFFFF_FFFF;
            swap_grid_q <= 16'd0;
            irq_enable_q <= 8'd0;
            irq_status_q <= 8'd0;
            standby_cap_q <= 56'd0;
            standby_offset_q <= 48'd0;
        end else begin
            table_mask_q <= table_mask_view;
            swap_grid_q <= swap_grid_view;
            irq_enable_q <= irq_enable_view;
            irq_status_q <= irq_status_view;
            standby_cap_q <= standby_cap_view;
            standby_offset_q <= standby_offset_view;
        end
    end

    // read data
    wire [15:0] count_selected = at_slip ? count_gray[527:512] : count_gray[16*haddr[6:2] +: 16];
    wire [15:0] count_value;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_count_bit
            assign count_value[bit_index] = ^count_selected[15:bit_index];
        end
    endgenerate

    wire [7:0]  port_fields = port_status[8*item +: 8];
    wire [31:0] port_word = {22'd0, port_fields[7:6], 2'b00, port_fields[5:0]};
    wire [31:0] status_word = {27'd0, rad_reset, core_busy, reload_busy, pending_view, active_idx};

    always @(*) begin
        read_value = 32'd0;
        if (sel_count) begin
            read_value = {16'd0, count_value};
        end else if (sel_standby_offset) begin
            read_value = {26'd0, standby_offset_view[6*item +: 6]};
        end else if (in_block) begin
            case (group)
                3'd0: begin
                    case (item)
                        3'd0: read_value = ID_VALUE;
                        3'd1: read_value = status_word;
                        3'd2: read_value = table_mask_view;
                        3'd3: read_value = {16'd0, swap_grid_view};
                        3'd4: read_value = {16'd0, grid};
                        3'd5: read_value = {24'd0, irq_status_view};
                        3'd6: read_value = {24'd0, irq_enable_view};
                        default: read_value = 32'd0;
                    endcase
                end
                3'd1: read_value = {25'd0, standby_cap_view[7*item +: 7]};
                3'd2: read_value = {25'd0, active_cap[7*item +: 7]};
                3'd3: read_value = port_word;
                default: read_value = 32'd0;
            endcase
        end
    end

    // response, with the two-cycle ERROR
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
            hrdata_q <= 32'd0;
        end else begin
            if (!hreadyout_q) begin
                hreadyout_q <= 1'b1;
            end else if (accept & transfer_error) begin
                hreadyout_q <= 1'b0;
                hresp_q <= 1'b1;
            end else begin
                hresp_q <= 1'b0;
            end
            hrdata_q <= accept_read ? read_value : 32'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= |(irq_status_q & irq_enable_q);
        end
    end

    // table write, one cycle after the data phase
    wire [31:0] lane_bits = {{8{write_lanes_q[3]}}, {8{write_lanes_q[2]}}, {8{write_lanes_q[1]}}, {8{write_lanes_q[0]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_wen_q <= 2'b00;
        end else begin
            table_wen_q <= write_table_q ? {!active_idx, active_idx} : 2'b00;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_waddr_q <= 7'd0;
            table_half_q <= 1'b0;
            table_wdata_q <= 32'd0;
            table_wmask_q <= 32'd0;
        end else if (write_table_q) begin
            table_waddr_q <= write_addr_q[7:1];
            table_half_q <= write_addr_q[0];
            table_wdata_q <= hwdata;
            table_wmask_q <= lane_bits & table_mask_q;
        end
    end

    assign hreadyout = hreadyout_q;
    assign hresp = hresp_q;
    assign hrdata = hrdata_q;
    assign irq = irq_q;
    assign table_wen = table_wen_q;
    assign table_waddr = table_waddr_q;
    assign table_wdata = {table_wdata_q, table_wdata_q};
    assign table_wmask = table_half_q ? {table_wmask_q, 32'd0} : {32'd0, table_wmask_q};
    assign swap_start = write_swap_q;
    assign swap_grid = swap_grid_q;
    assign standby_cap = standby_cap_q;
    assign standby_offset = standby_offset_q;

endmodule
