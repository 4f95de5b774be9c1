// Partition record queue

module grid_queue (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        hold,

    input  wire        rec_valid,
    input  wire        rec_close,
    input  wire [71:0] rec_data,
    output reg         rec_ready,

    output wire        head_valid,
    output wire        head_close,
    output wire [71:0] head_data,
    input  wire        head_pop,

    output wire        queue_busy
);

    `include "puli_config.vh"

    localparam integer POINTER_WIDTH = $clog2(QUEUE_DEPTH);
    localparam integer COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
    localparam [POINTER_WIDTH-1:0] LAST_ENTRY = QUEUE_DEPTH - 1;

    reg                     in_valid;
    reg                     in_close;
    reg  [71:0]             in_data;
    reg  [72:0]             storage [0:QUEUE_DEPTH-1];
    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg  [COUNT_WIDTH-1:0]   count;

    // register the port first
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= rec_valid & rec_ready;
        end
    end

    always @(posedge clk_core) begin
        in_close <= rec_close;
        in_data <= rec_data;
    end

    // write the entry in order
    always @(posedge clk_core) begin
        if (in_valid) begin
            storage[write_pointer] <= {in_close, in_data};
        end
    end

    assign head_valid = (count != {COUNT_WIDTH{1'b0}});
    assign head_close = storage[read_pointer][72];
    assign head_data = storage[read_pointer][71:0];
    assign queue_busy = in_valid | head_valid;

    // count the stored entries after this edge
    wire [COUNT_WIDTH:0] count_next = {1'b0, count} + in_valid - head_pop;

    // accept only while the entry on its way and one more still fit
    wire [COUNT_WIDTH:0] count_bound = count_next + rec_ready;
    wire                 room = (count_bound < QUEUE_DEPTH);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer <= {POINTER_WIDTH{1'b0}};
            count <= {COUNT_WIDTH{1'b0}};
            rec_ready <= 1'b0;
        end else begin
            if (in_valid) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            end
            if (head_pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
            count <= count_next[COUNT_WIDTH-1:0];
            rec_ready <= ~hold & room;
        end
    end

    // check the queue bounds
    always @(posedge clk_core) begin
        if (rst_n) begin
            assert (!(head_pop && !head_valid));
            assert (!(in_valid && count == QUEUE_DEPTH && !head_pop));
        end
    end

endmodule
