// Control and status registers

module csa_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        access,
    input  wire        access_write,
    input  wire [9:0]  access_address,
    input  wire [3:0]  access_strobe,
    input  wire [31:0] access_wdata,
    output reg  [31:0] access_rdata,

    output reg  [6:0]  columns,
    output reg  [19:0] drain_columns,
    output reg  [4:0]  distance,
    output wire        flush_request,
    output wire        flush_columns,
    output reg  [15:0] filter,
    output reg  [11:0] backlash,
    output reg  [15:0] pitch,
    output reg  [1:0]  fire_control,

    output wire        gain_write,
    output wire [5:0]  gain_index,
    output wire [1:0]  gain_strobe,
    output wire [15:0] gain_wdata,
    input  wire [15:0] gain_rdata,

    input  wire        flush_busy,
    input  wire        columns_apply,
    input  wire        dropped,
    input  wire        overrun,
    input  wire        scan_error,
    input  wire        index_error,
    input  wire [15:0] scan_line,
    input  wire [15:0] scan_phase,
    input  wire [15:0] index_position
);

    `include "puli_config.vh"

    localparam [9:0] ADDRESS_ID        = 10'd0;
    localparam [9:0] ADDRESS_COLUMNS   = 10'd1;
    localparam [9:0] ADDRESS_DISTANCE  = 10'd2;
    localparam [9:0] ADDRESS_FLUSH     = 10'd3;
    localparam [9:0] ADDRESS_STATUS    = 10'd4;
    localparam [9:0] ADDRESS_DROPPED   = 10'd5;
    localparam [9:0] ADDRESS_FILTER    = 10'd6;
    localparam [9:0] ADDRESS_BACKLASH  = 10'd7;
    localparam [9:0] ADDRESS_PITCH     = 10'd8;
    localparam [9:0] ADDRESS_SCAN      = 10'd9;
    localparam [9:0] ADDRESS_INDEX     = 10'd10;
    localparam [9:0] ADDRESS_FIRE      = 10'd11;

    // byte lanes

    wire        write;
    wire [31:0] lane_mask;

    assign write     = access & access_write;
    assign lane_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};

    function [31:0] merge_lanes;
        input [31:0] current;
        input [31:0] mask;
        input [31:0] data;
        begin
            merge_lanes = (current & ~mask) | (data & mask);
        end
    endfunction

    wire        write_columns;
    wire        write_distance;
    wire        write_flush;
    wire        write_status;
    wire        write_dropped;
    wire        write_filter;
    wire        write_backlash;
    wire        write_pitch;
    wire        write_fire;

    assign write_columns  = write & (access_address == ADDRESS_COLUMNS);
    assign write_distance = write & (access_address == ADDRESS_DISTANCE);
    assign write_flush    = write & (access_address == ADDRESS_FLUSH);
    assign write_status   = write & (access_address == ADDRESS_STATUS);
    assign write_dropped  = write & (access_address == ADDRESS_DROPPED);
    assign write_filter   = write & (access_address == ADDRESS_FILTER);
    assign write_backlash = write & (access_address == ADDRESS_BACKLASH);
    assign write_pitch    = write & (access_address == ADDRESS_PITCH);
    assign write_fire     = write & (access_address == ADDRESS_FIRE);

    wire [31:0] columns_merged;
    wire [31:0] distance_merged;
    wire [31:0] filter_merged;
    wire [31:0] backlash_merged;
    wire [31:0] pitch_merged;
    wire [31:0] fire_merged;

    assign columns_merged  = merge_lanes({25'd0, columns}, lane_mask, access_wdata);
    assign distance_merged = merge_lanes({27'd0, distance}, lane_mask, access_wdata);
    assign filter_merged   = merge_lanes({16'd0, filter}, lane_mask, access_wdata);
    assign backlash_merged = merge_lanes({20'd0, backlash}, lane_mask, access_wdata);
    assign pitch_merged    = merge_lanes({16'd0, pitch}, lane_mask, access_wdata);
    assign fire_merged     = merge_lanes({30'd0, fire_control}, lane_mask, access_wdata);

    // column change

    reg  [6:0] columns_next;
    reg        columns_pending;

    wire [6:0] columns_value;
    wire       columns_legal;
    wire [6:0] columns_after;
    wire       pending_after;
    wire       columns_start;

    assign columns_value = columns_merged[6:0];
    assign columns_legal = (columns_value != 7'd0) & (columns_value <= 7'd64);
    assign columns_after = columns_apply ? columns_next : columns;
    assign pending_after = columns_pending & ~columns_apply;
    assign columns_start = write_columns & columns_legal & ~pending_after & (columns_value != columns_after);

    function [4:0] part_columns;
        input [6:0] total;
        input [6:0] first;
        begin
            if (total >= first + 7'd16) begin
                part_columns = 5'd16;
            end else if (total > first) begin
                part_columns = total[4:0] - first[4:0];
            end else begin
                part_columns = 5'd0;
            end
        end
    endfunction

    wire [19:0] drain_columns_next;

    assign drain_columns_next = {part_columns(columns_next, 7'd48), part_columns(columns_next, 7'd32),
                                 part_columns(columns_next, 7'd16), part_columns(columns_next, 7'd0)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            columns         <= 7'd64;
            drain_columns   <= {4{5'd16}};
            columns_next    <= 7'd64;
            columns_pending <= 1'b0;
        end else begin
            if (columns_apply) begin
                columns         <= columns_next;
                drain_columns   <= drain_columns_next;
                columns_pending <= 1'b0;
            end
            if (write_columns && columns_legal && (pending_after || columns_start)) begin
                columns_next <= columns_value;
            end
            if (columns_start) begin
                columns_pending <= 1'b1;
            end
        end
    end

    assign flush_request = (write_flush & access_strobe[0] & access_wdata[0]) | columns_start;
    assign flush_columns = columns_start;

    // configuration

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance     <= 5'd1;
            filter       <= FILTER_RESET;
            backlash     <= BACKLASH_RESET;
            pitch        <= PITCH_RESET;
            fire_control <= FIRE_CONTROL_RESET;
        end else begin
            if (write_distance) begin
                distance <= distance_merged[4:0] | 5'd1;
            end
            if (write_filter) begin
                filter <= filter_merged[15:0];
            end
            if (write_backlash) begin
                backlash <= backlash_merged[11:0];
            end
            if (write_pitch && pitch_merged[15:0] != 16'd0) begin
                pitch <= pitch_merged[15:0];
            end
            if (write_fire) begin
                fire_control <= fire_merged[1:0];
            end
        end
    end

    // status and drop counter; events win over a clearing write in the same cycle

    reg        overrun_flag;
    reg        scan_error_flag;
    reg        index_error_flag;
    reg [31:0] dropped_count;

    wire       clear_status;

    assign clear_status = write_status & access_strobe[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_flag     <= 1'b0;
            scan_error_flag  <= 1'b0;
            index_error_flag <= 1'b0;
            dropped_count    <= 32'd0;
        end else begin
            overrun_flag     <= overrun | (overrun_flag & ~(clear_status & access_wdata[4]));
            scan_error_flag  <= scan_error | (scan_error_flag & ~(clear_status & access_wdata[5]));
            index_error_flag <= index_error | (index_error_flag & ~(clear_status & access_wdata[6]));
            if (write_dropped) begin
                dropped_count <= {31'd0, dropped};
            end else if (dropped && dropped_count != 32'hFFFF_FFFF) begin
                dropped_count <= dropped_count + 32'd1;
            end
        end
    end

    // gain table port

    assign gain_write  = write & (access_address[9:6] == 4'd1);
    assign gain_index  = access_address[5:0];
    assign gain_strobe = access_strobe[1:0];
    assign gain_wdata  = access_wdata[15:0];

    // read data

    always @(*) begin
        case (access_address)
            ADDRESS_ID:       access_rdata = 32'h5055_4C49;
            ADDRESS_COLUMNS:  access_rdata = {25'd0, columns};
            ADDRESS_DISTANCE: access_rdata = {27'd0, distance};
            ADDRESS_STATUS:   access_rdata = {25'd0, index_error_flag, scan_error_flag, overrun_flag, 2'd0,
                                              columns_pending, flush_busy};
            ADDRESS_DROPPED:  access_rdata = dropped_count;
            ADDRESS_FILTER:   access_rdata = {16'd0, filter};
            ADDRESS_BACKLASH: access_rdata = {20'd0, backlash};
            ADDRESS_PITCH:    access_rdata = {16'd0, pitch};
            ADDRESS_SCAN:     access_rdata = {scan_line, scan_phase};
            ADDRESS_INDEX:    access_rdata = {16'd0, index_position};
            ADDRESS_FIRE:     access_rdata = {30'd0, fire_control};
            default:          access_rdata = (access_address[9:6] == 4'd1) ? {16'd0, gain_rdata} : 32'd0;
        endcase
    end

endmodule
