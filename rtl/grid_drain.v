// Row drain and output buffer

module grid_drain (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire [4:0]  drain_columns,

    // close token at the queue head
    input  wire        token_valid,
    input  wire [5:0]  token_row,
    output wire        token_accept,

    // reads into the pipeline
    output wire        issue,
    output wire        issue_bank,
    output wire [8:0]  issue_address,
    output wire        issue_last,
    output reg         active,
    output reg  [5:0]  row,

    // drained cell from S2
    input  wire        word_valid,
    input  wire [63:0] word,
    input  wire        word_last,

    output wire        drain_valid,
    output wire [63:0] drain_data,
    output wire        drain_last,
    input  wire        drain_ready,

    output wire        drain_busy
);

    // Four credits cover the loop from a read at S0 to its beat leaving the output register
    // and the credit coming back, so a row streams at one beat per cycle.
    localparam [2:0] CREDITS = 3'd4;

    reg  [4:0]   columns;
    reg  [3:0]   column;
    reg  [2:0]   credits;

    // output register and the three entries behind it
    reg          out_valid;
    reg          out_last;
    reg  [63:0]  out_data;
    reg  [63:0]  entry_data [0:2];
    reg  [2:0]   entry_last;
    reg  [1:0]   write_slot;
    reg  [1:0]   read_slot;
    reg  [1:0]   stored;

    // register the column count
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            columns <= 5'd0;
        end else begin
            columns <= drain_columns;
        end
    end

    // issue one column per cycle while a credit is left
    assign issue = active & (credits != 3'd0);
    assign issue_bank = row[0];
    assign issue_address = {row[5:1], column};
    assign issue_last = issue & ({1'b0, column} + 5'd1 == columns);

    // take the next token as the last column of the current one issues
    assign token_accept = token_valid & (~active | issue_last);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            row <= 6'd0;
            column <= 4'd0;
        end else begin
            if (token_accept) begin
                active <= (columns != 5'd0);
                row <= token_row;
                column <= 4'd0;
            end else if (issue) begin
                active <= ~issue_last;
                column <= column + 4'd1;
            end
        end
    end

    // write every drained word behind the output register
    always @(posedge clk_core) begin
        if (word_valid) begin
            entry_data[write_slot] <= word;
            entry_last[write_slot] <= word_last;
        end
    end

    // fill the output register from the oldest entry, or straight from S2 when none is stored
    wire        fill_valid = (stored != 2'd0) | word_valid;
    wire [63:0] fill_data = (stored != 2'd0) ? entry_data[read_slot] : word;
    wire        fill_last = (stored != 2'd0) ? entry_last[read_slot] : word_last;

    wire [1:0] write_next = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
    wire [1:0] read_next = (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;

    // A fill always moves the read slot on, because a word sent straight to the output
    // register was also written at the read slot.
    wire [1:0] read_filled = fill_valid ? read_next : read_slot;
    wire [1:0] stored_filled = stored + {1'b0, word_valid} - {1'b0, fill_valid};
    wire [1:0] stored_kept = stored + {1'b0, word_valid};

    // build both next states so that drain_ready only selects between them
    wire        valid_kept = out_valid | fill_valid;
    wire [63:0] data_kept = out_valid ? out_data : fill_data;
    wire        last_kept = out_valid ? out_last : fill_last;
    wire [1:0]  read_kept = out_valid ? read_slot : read_filled;
    wire [1:0]  stored_held = out_valid ? stored_kept : stored_filled;
    wire [2:0]  credits_kept = credits - {2'b00, issue};
    wire [2:0]  credits_returned = credits_kept + {2'b00, out_valid};

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            stored <= 2'd0;
            credits <= CREDITS;
        end else begin
            if (word_valid) begin
                write_slot <= write_next;
            end
            out_valid <= drain_ready ? fill_valid : valid_kept;
            out_last <= drain_ready ? fill_last : last_kept;
            read_slot <= drain_ready ? read_filled : read_kept;
            stored <= drain_ready ? stored_filled : stored_held;
            credits <= drain_ready ? credits_returned : credits_kept;
        end
    end

    always @(posedge clk_core) begin
        out_data <= drain_ready ? fill_data : data_kept;
    end

    assign drain_valid = out_valid;
    assign drain_data = out_data;
    assign drain_last = out_last;
    assign drain_busy = active | (credits != CREDITS);

    // check that a drained word always finds room
    always @(posedge clk_core) begin
        if (rst_n) begin
            assert (!(word_valid && stored == 2'd3));
        end
    end

endmodule
