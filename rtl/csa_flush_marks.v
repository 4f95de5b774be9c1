// Record FIFO flush marks

module csa_flush_marks (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       acq_run,

    input  wire [8:0] write_pointer,
    input  wire [8:0] issue_pointer,
    input  wire       issue,
    input  wire       token_taken,

    input  wire       flush_request,
    input  wire       flush_columns,

    output wire       issue_hold,
    output reg        token_here,
    output wire       token_columns,
    output wire       waiting
);

    // take each request with its write pointer
    // A request crosses the strip from the registers, so it is registered here before it
    // fans out to the marks. The FIFO issues no record in the cycle after the request, so
    // the record at the marked position cannot leave ahead of its mark.
    reg       request_held;
    reg       columns_held;
    reg [8:0] pointer_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_held <= 1'b0;
            columns_held <= 1'b0;
            pointer_held <= 9'd0;
        end else begin
            request_held <= flush_request;
            columns_held <= flush_columns;
            if (flush_request) begin
                pointer_held <= write_pointer;
            end
        end
    end

    assign issue_hold = request_held;

    // Every flush keeps a mark at the write pointer of its core cycle. token_here holds the mark at the
    // issue pointer, and bit i of token_marks the mark at the later position whose low bits are i. The
    // write pointer leads the issue pointer by at most 256, so no two later marks share a bit. The bit
    // of the next position moves into token_here as the pointer reaches it, and leaves room for a mark
    // 256 positions on. Only one column change runs at a time, so one columns mark is enough.
    reg [255:0] token_marks;
    reg [8:0]   columns_mark;
    reg         columns_armed;

    wire [8:0] issue_pointer_next;
    wire       mark_here;

    assign issue_pointer_next = issue_pointer + 9'd1;
    assign mark_here          = request_held & (pointer_held == issue_pointer);

    // Keep the marks through an acquisition reset, which moves every one of them up to the write pointer
    // together with the issue pointer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_here    <= 1'b0;
            token_marks   <= 256'd0;
            columns_mark  <= 9'd0;
            columns_armed <= 1'b0;
        end else if (!acq_run) begin
            token_here    <= token_here | (|token_marks) | request_held;
            token_marks   <= 256'd0;
            columns_mark  <= write_pointer;
            columns_armed <= columns_armed | columns_held;
        end else begin
            if (issue) begin
                token_here <= token_marks[issue_pointer_next[7:0]];
                token_marks[issue_pointer_next[7:0]] <= 1'b0;
            end else if (token_taken) begin
                token_here <= mark_here;
            end else if (mark_here) begin
                token_here <= 1'b1;
            end

            if (request_held && !mark_here) begin
                token_marks[pointer_held[7:0]] <= 1'b1;
            end

            if (columns_held) begin
                columns_mark  <= pointer_held;
                columns_armed <= 1'b1;
            end else if (token_taken && token_columns) begin
                columns_armed <= 1'b0;
            end
        end
    end

    assign token_columns = columns_armed & (columns_mark == issue_pointer);
    assign waiting       = request_held | token_here | (|token_marks);

endmodule
