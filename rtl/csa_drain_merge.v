// Drain merge and fire-position table

module csa_drain_merge (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         close_valid,
    input  wire [5:0]   close_row,
    output wire         header_room,

    input  wire         table_write,
    input  wire [5:0]   table_row,
    input  wire [15:0]  table_line,
    input  wire [15:0]  table_index,
    input  wire         table_lost,
    output wire         overrun,
    output wire         table_pending,

    input  wire [6:0]   columns,

    input  wire [3:0]   grid_drain_valid,
    input  wire [255:0] grid_drain_data,
    input  wire [3:0]   grid_drain_last,
    output wire [3:0]   grid_drain_ready,

    output wire         drain_valid,
    output wire [63:0]  drain_data,
    output wire         drain_last,
    input  wire         drain_ready,

    output wire         busy
);

    // table write stage
    // The fire holding register sits at the west end of the strip. Its wires end here, and the
    // table takes the fire one edge later.

    reg        stage_write;
    reg [5:0]  stage_row;
    reg [15:0] stage_line;
    reg [15:0] stage_index;
    reg        stage_lost;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_write <= 1'b0;
        end else begin
            stage_write <= table_write;
        end
    end

    always @(posedge clk) begin
        if (table_write) begin
            stage_row   <= table_row;
            stage_line  <= table_line;
            stage_index <= table_index;
            stage_lost  <= table_lost;
        end
    end

    assign table_pending = stage_write;

    // fire-position table

    wire [63:0]   armed;
    wire [63:0]   entry_overrun;
    wire [2047:0] entry_position;
    wire [63:0]   wrapped;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_table
            reg         armed_entry;
            reg         overrun_entry;
            reg  [15:0] line_entry;
            reg  [15:0] index_entry;
            wire        fire_hit;
            wire        close_hit;
            wire        arm;

            assign fire_hit  = stage_write & (stage_row == entry);
            assign close_hit = close_valid & (close_row == entry);

            // A fire that meets the close of its entry starts the next accumulation
            assign arm = fire_hit & (~armed_entry | close_hit);

            assign wrapped[entry] = fire_hit & armed_entry & ~close_hit & (line_entry != stage_line);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    armed_entry   <= 1'b0;
                    overrun_entry <= 1'b0;
                    line_entry    <= 16'd0;
                    index_entry   <= 16'd0;
                end else begin
                    if (arm) begin
                        armed_entry   <= 1'b1;
                        overrun_entry <= 1'b0;
                        line_entry    <= stage_line;
                        index_entry   <= stage_index;
                    end else if (wrapped[entry]) begin
                        overrun_entry <= 1'b1;
                    end else if (close_hit) begin
                        armed_entry   <= 1'b0;
                        overrun_entry <= 1'b0;
                    end
                end
            end

            assign armed[entry]                    = armed_entry;
            assign entry_overrun[entry]            = overrun_entry;
            assign entry_position[entry*32 +: 32]  = {line_entry, index_entry};
        end
    endgenerate

    assign overrun = (stage_write & stage_lost) | (wrapped != 64'd0);

    // header queue, one entry per closed row

    reg  [39:0] header_store [0:7];
    reg  [2:0]  header_write;
    reg  [2:0]  header_read;
    reg  [3:0]  header_count;

    wire [39:0] header_snapshot;
    wire        header_pop;

    assign header_snapshot = {entry_overrun[close_row], ~armed[close_row], close_row,
                              entry_position[close_row*32 +: 32]};

    // Count the close that is already on its way, so that the next one always has a place
    assign header_room = ({1'b0, header_count} + {4'd0, close_valid}) < 5'd8;

    always @(posedge clk) begin
        if (close_valid) begin
            header_store[header_write] <= header_snapshot;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_write <= 3'd0;
            header_read  <= 3'd0;
            header_count <= 4'd0;
        end else begin
            if (close_valid) begin
                header_write <= header_write + 3'd1;
            end
            if (header_pop) begin
                header_read <= header_read + 3'd1;
            end
            header_count <= header_count + {3'd0, close_valid} - {3'd0, header_pop};
        end
    end

    // order: header, then partitions 0 up to the last active one

    reg        in_row;
    reg  [1:0] part;
    reg        head_valid;
    reg        spare_valid;
    reg [64:0] head_beat;
    reg [64:0] spare_beat;

    wire [5:0]  columns_less_one;
    wire [1:0]  last_part;
    wire        push_header;
    wire        push_beat;
    wire        push;
    wire        head_free;
    wire        part_last;
    wire [64:0] push_entry;
    wire [39:0] header_head;

    assign columns_less_one = columns[5:0] - 6'd1;
    assign last_part        = columns_less_one[5:4];
    assign header_head      = header_store[header_read];

    assign grid_drain_ready[0] = in_row & (part == 2'd0) & ~spare_valid;
    assign grid_drain_ready[1] = in_row & (part == 2'd1) & ~spare_valid;
    assign grid_drain_ready[2] = in_row & (part == 2'd2) & ~spare_valid;
    assign grid_drain_ready[3] = in_row & (part == 2'd3) & ~spare_valid;

    assign push_header = ~in_row & (header_count != 4'd0) & ~spare_valid;
    assign push_beat   = in_row & grid_drain_valid[part] & ~spare_valid;
    assign push        = push_header | push_beat;
    assign header_pop  = push_header;
    assign part_last   = grid_drain_last[part];

    assign push_entry = push_header ?
                        {1'b0, header_head[39:38], 24'd0, header_head[37:0]} :
                        {part_last & (part == last_part), grid_drain_data[part*64 +: 64]};

    assign head_free = ~head_valid | drain_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_row      <= 1'b0;
            part        <= 2'd0;
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            head_beat   <= 65'd0;
        end else begin
            if (push_header) begin
                in_row <= 1'b1;
                part   <= 2'd0;
            end else if (push_beat && part_last) begin
                if (part == last_part) begin
                    in_row <= 1'b0;
                end else begin
                    part <= part + 2'd1;
                end
            end
            if (head_free) begin
                head_valid <= spare_valid | push;
                head_beat  <= spare_valid ? spare_beat : push_entry;
            end
            if (spare_valid) begin
                spare_valid <= ~head_free;
            end else begin
                spare_valid <= push & ~head_free;
            end
        end
    end

    always @(posedge clk) begin
        if (!spare_valid) begin
            spare_beat <= push_entry;
        end
    end

    assign drain_valid = head_valid;
    assign drain_last  = head_beat[64];
    assign drain_data  = head_beat[63:0];

    assign busy = (header_count != 4'd0) | in_row | head_valid | spare_valid;

endmodule
