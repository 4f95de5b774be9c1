// Record dispatch and row close

module csa_dispatch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire         in_token,
    input  wire         in_columns,
    input  wire [73:0]  in_record,
    output wire         in_ready,

    input  wire [6:0]   columns,
    input  wire [4:0]   distance,
    input  wire         header_room,
    input  wire         merge_idle,
    input  wire [3:0]   grid_busy,

    output wire [3:0]   grid_rec_valid,
    output wire [3:0]   grid_rec_close,
    output wire [287:0] grid_rec_data,
    input  wire [3:0]   grid_rec_ready,

    output reg          close_valid,
    output reg  [5:0]   close_row,
    output reg          dropped,
    output wire         columns_apply,

    output wire [3:0]   grid_demand,
    output wire         busy,
    output wire         token_busy
);

    // input skid, so that in_ready leaves a flop

    reg        head_valid;
    reg        spare_valid;
    reg [75:0] head_entry;
    reg [75:0] spare_entry;
    reg [63:0] head_far;

    wire [75:0] in_entry;
    wire [75:0] next_entry;
    wire        push;
    wire        head_free;
    wire        consume;

    assign in_entry   = {in_token, in_columns, in_record};
    assign next_entry = spare_valid ? spare_entry : in_entry;
    assign in_ready   = ~spare_valid;
    assign push       = in_valid & ~spare_valid;
    assign head_free  = ~head_valid | consume;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= spare_valid | push;
            end
            if (spare_valid) begin
                spare_valid <= ~head_free;
            end else begin
                spare_valid <= push & ~head_free;
            end
        end
    end

    // far pattern: bit j set when rows j apart are at least the close distance apart

    reg  [63:0] far_pattern;
    wire [63:0] far_next;

    genvar offset;
    generate
        for (offset = 0; offset < 64; offset = offset + 1) begin : g_far
            localparam integer SPAN = (offset < 32) ? offset : 64 - offset;

            assign far_next[offset] = SPAN[5:0] >= {1'b0, distance};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            far_pattern <= {{63{1'b1}}, 1'b0};
        end else begin
            far_pattern <= far_next;
        end
    end

    // Rotate the far pattern to the row of each entry as it enters the head, to keep the rotation off the decision
    wire [127:0] far_shifted;

    assign far_shifted = {far_pattern, far_pattern} << next_entry[67:62];

    always @(posedge clk) begin
        if (head_free) begin
            head_entry <= next_entry;
            head_far   <= next_entry[75] ? {64{1'b1}} : far_shifted[127:64];
        end
        if (!spare_valid) begin
            spare_entry <= in_entry;
        end
    end

    // fields of the head entry

    wire        head_token;
    wire        head_columns;
    wire [5:0]  head_beam;
    wire [5:0]  head_row;
    wire [61:0] head_fields;

    assign head_token   = head_entry[75];
    assign head_columns = head_entry[74];
    assign head_beam    = head_entry[73:68];
    assign head_row     = head_entry[67:62];
    assign head_fields  = head_entry[61:0];

    // rows to close, searched from the row after the base and wrapping round

    function [2:0] lowest_of_eight;
        input [7:0] bits;
        integer position;
        begin
            lowest_of_eight = 3'd0;
            for (position = 7; position >= 0; position = position - 1) begin
                if (bits[position]) begin
                    lowest_of_eight = position[2:0];
                end
            end
        end
    endfunction

    function [5:0] lowest_of_64;
        input [63:0] bits;
        reg   [7:0]  group_any;
        reg   [23:0] group_lowest;
        reg   [2:0]  group;
        integer      index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                group_any[index]            = |bits[index*8 +: 8];
                group_lowest[index*3 +: 3]  = lowest_of_eight(bits[index*8 +: 8]);
            end
            group        = lowest_of_eight(group_any);
            lowest_of_64 = {group, group_lowest[group*3 +: 3]};
        end
    endfunction

    reg  [63:0] open_rows;
    reg  [5:0]  current_row;
    reg         column_wait;
    reg         quiet_before;
    reg         quiet_earlier;

    wire        head_record;
    wire        head_drop;
    wire [5:0]  base_row;
    wire [63:0] above_base;
    wire [63:0] candidates;
    wire [63:0] candidates_above;
    wire        close_needed;
    wire [5:0]  row_to_close;

    assign head_record      = head_valid & ~head_token;
    assign head_drop        = head_record & ({1'b0, head_beam} >= columns);
    assign base_row         = head_token ? current_row : head_row;
    assign above_base       = {64{1'b1}} << ({1'b0, base_row} + 7'd1);
    assign candidates       = open_rows & head_far;
    assign candidates_above = candidates & above_base;
    assign close_needed     = candidates != 64'd0;
    assign row_to_close     = (candidates_above != 64'd0) ? lowest_of_64(candidates_above) : lowest_of_64(candidates);

    // decision

    wire [3:0] out_spare_valid;
    wire [3:0] out_head_valid;

    wire       close_room;
    wire       record_room;
    wire       emit_close;
    wire       emit_record;
    wire       finish_token;
    wire       drop;
    wire       quiet;

    assign close_room   = (out_spare_valid == 4'd0) & header_room;
    assign record_room  = ~out_spare_valid[head_beam[5:4]];

    assign drop         = head_drop & ~column_wait;
    assign emit_close   = head_valid & ~head_drop & ~column_wait & close_needed & close_room;
    assign emit_record  = head_record & ~head_drop & ~column_wait & ~close_needed & record_room;
    assign finish_token = head_valid & head_token & ~column_wait & ~close_needed;
    assign consume      = emit_record | drop | finish_token;

    assign quiet = (out_head_valid == 4'd0) & (out_spare_valid == 4'd0) & ~close_valid & merge_idle &
                   (grid_busy == 4'd0);

    // Apply new columns only after two quiet cycles, in case a partition raises busy one cycle late.
    // Both are taken from flops, because the partitions' busy outputs would otherwise run through
    // the registers into the record FIFO's flush mark in one cycle, across the whole strip.
    assign columns_apply = column_wait & quiet_before & quiet_earlier;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_rows     <= 64'd0;
            current_row   <= 6'd0;
            column_wait   <= 1'b0;
            quiet_before  <= 1'b0;
            quiet_earlier <= 1'b0;
            close_valid   <= 1'b0;
            close_row     <= 6'd0;
            dropped       <= 1'b0;
        end else begin
            if (emit_close) begin
                open_rows[row_to_close] <= 1'b0;
            end
            if (emit_record) begin
                open_rows[head_row] <= 1'b1;
                current_row         <= head_row;
            end
            if (finish_token && head_columns) begin
                column_wait <= 1'b1;
            end else if (columns_apply) begin
                column_wait <= 1'b0;
            end
            quiet_before  <= column_wait & quiet;
            quiet_earlier <= column_wait & quiet_before;
            close_valid   <= emit_close;
            close_row     <= row_to_close;
            dropped       <= drop;
        end
    end

    // one two-entry buffer per partition

    wire [72:0] push_entry;

    assign push_entry = emit_close ? {1'b1, row_to_close, 66'd0} : {1'b0, head_row, head_beam[3:0], head_fields};

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_out
            reg         head_valid_part;
            reg         spare_valid_part;
            reg  [72:0] head_out;
            reg  [72:0] spare_out;
            wire        push_part;
            wire        free_part;

            assign push_part = emit_close | (emit_record & (head_beam[5:4] == part));
            assign free_part = ~head_valid_part | grid_rec_ready[part];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head_valid_part  <= 1'b0;
                    spare_valid_part <= 1'b0;
                end else begin
                    if (free_part) begin
                        head_valid_part <= spare_valid_part | push_part;
                    end
                    if (spare_valid_part) begin
                        spare_valid_part <= ~free_part;
                    end else begin
                        spare_valid_part <= push_part & ~free_part;
                    end
                end
            end

            always @(posedge clk) begin
                if (free_part) begin
                    head_out <= spare_valid_part ? spare_out : push_entry;
                end
                if (!spare_valid_part) begin
                    spare_out <= push_entry;
                end
            end

            // Demand the partition's clock from the cycle that pushes an entry to the one that offers it,
            // since the partition's busy flop shows a taken entry only one edge later
            assign grid_demand[part] = head_valid_part | push_part;

            assign out_head_valid[part]  = head_valid_part;
            assign out_spare_valid[part] = spare_valid_part;
            assign grid_rec_valid[part]         = head_valid_part;
            assign grid_rec_close[part]         = head_out[72];
            assign grid_rec_data[part*72 +: 72] = head_out[71:0];
        end
    endgenerate

    assign busy = head_valid | spare_valid | (out_head_valid != 4'd0) | (out_spare_valid != 4'd0) |
                  close_valid | column_wait | dropped;
    assign token_busy = (head_valid & head_token) | (spare_valid & spare_entry[75]);

endmodule
