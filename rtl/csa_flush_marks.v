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

    output reg        token_here,
    output wire       token_columns,
    output wire       waiting
);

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
    wire       mark_next;

    assign issue_pointer_next = issue_pointer + 9'd1;
    assign mark_here          = flush_request & (write_pointer == issue_pointer);
    assign mark_next          = flush_request & (write_pointer == issue_pointer_next);

    // Keep the marks through an acquisition reset, which moves every one of them up to the write pointer
    // together with the issue pointer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_here    <= 1'b0;
            token_marks   <= 256'd0;
            columns_mark  <= 9'd0;
            columns_armed <= 1'b0;
        end else if (!acq_run) begin
            token_here    <= token_here | (|token_marks) | flush_request;
            token_marks   <= 256'd0;
            columns_mark  <= write_pointer;
            columns_armed <= columns_armed | flush_columns;
        end else begin
            if (issue) begin
                token_here <= token_marks[issue_pointer_next[7:0]] | mark_next;
                token_marks[issue_pointer_next[7:0]] <= 1'b0;
            end else if (token_taken) begin
                token_here <= mark_here;
            end else if (mark_here) begin
                token_here <= 1'b1;
            end

            if (flush_request && !mark_here && !(issue && mark_next)) begin
                token_marks[write_pointer[7:0]] <= 1'b1;
            end

            if (flush_columns) begin
                columns_mark  <= write_pointer;
                columns_armed <= 1'b1;
            end else if (token_taken && token_columns) begin
                columns_armed <= 1'b0;
            end
        end
    end

    assign token_columns = columns_armed & (columns_mark == issue_pointer);
    assign waiting       = token_here | (|token_marks);

endmodule
