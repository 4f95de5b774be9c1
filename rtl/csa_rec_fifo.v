// Record FIFO

module csa_rec_fifo (
    input  wire        clk_acq,
    input  wire        rst_write_n,
    input  wire        rst_pointer_n,
    input  wire        clk_core,
    input  wire        clk_read,
    input  wire        rst_core_n,
    input  wire        rst_acq_n,
    input  wire        scan_en,

    input  wire        rec_valid,
    input  wire [63:0] rec_data,
    output reg         rec_ready,

    output wire [8:0]  write_pointer_sync,
    output reg  [8:0]  issue_pointer,
    output wire        read_issue,
    output wire        pop_token,
    output wire        acq_run,
    input  wire        issue_hold,
    input  wire        token_here,
    input  wire        token_columns,
    input  wire        marks_waiting,

    output wire        out_valid,
    output wire        out_token,
    output wire        out_columns,
    output wire [63:0] out_data,
    input  wire        out_ready,

    output wire        wake,
    output wire        busy
);

    function [8:0] gray_to_binary;
        input [8:0] gray;
        integer bit_index;
        begin
            gray_to_binary[8] = gray[8];
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    reg        read_alive;
    reg [8:0]  read_gray;

    // write side

    reg        write_valid;
    reg [63:0] write_data;
    reg [8:0]  write_pointer;
    reg [8:0]  write_gray;

    wire [8:0] read_gray_sync;
    wire       read_alive_sync;
    wire [8:0] read_pointer_sync;
    wire [8:0] write_pointer_next;
    wire [8:0] write_used;
    wire       accept;
    wire       room_after_accept;
    wire       room_without_accept;

    csa_sync #(.WIDTH(9)) u_sync_read_pointer (
        .clk  (clk_acq),
        .rst_n(rst_write_n),
        .d    (read_gray),
        .q    (read_gray_sync)
    );

    csa_sync #(.WIDTH(1)) u_sync_read_alive (
        .clk  (clk_acq),
        .rst_n(rst_write_n),
        .d    (read_alive),
        .q    (read_alive_sync)
    );

    assign accept             = rec_valid & rec_ready;
    assign read_pointer_sync  = gray_to_binary(read_gray_sync);
    assign write_pointer_next = write_pointer + 9'd1;
    assign write_used         = write_pointer + {8'd0, write_valid} - read_pointer_sync;

    // Decide both outcomes from flops, so that rec_valid passes one mux only
    assign room_after_accept   = write_used < 9'd255;
    assign room_without_accept = write_used < 9'd256;

    always @(posedge clk_acq) begin
        if (accept) begin
            write_data <= rec_data;
        end
    end

    // Keep the pointers through an acquisition reset, so that the Gray pointer sampled by the read side never
    // jumps. The read side empties the FIFO by taking over the write pointer instead. write_valid clears itself
    // once rec_ready is low, and an asynchronous clear of it could tear the pointer update.
    always @(posedge clk_acq or negedge rst_pointer_n) begin
        if (!rst_pointer_n) begin
            write_valid   <= 1'b0;
            write_pointer <= 9'd0;
            write_gray    <= 9'd0;
        end else begin
            write_valid <= accept;
            if (write_valid) begin
                write_pointer <= write_pointer_next;
                write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
            end
        end
    end

    always @(posedge clk_acq or negedge rst_write_n) begin
        if (!rst_write_n) begin
            rec_ready <= 1'b0;
        end else begin
            rec_ready <= read_alive_sync & (accept ? room_after_accept : room_without_accept);
        end
    end

    // storage

    wire [63:0] read_word;

    csa_sram_256x32 u_sram_low (
        .read_clk     (clk_read),
        .read_enable  (read_issue),
        .read_address (issue_pointer[7:0]),
        .read_data    (read_word[31:0]),
        .write_clk    (clk_acq),
        .write_enable (write_valid),
        .write_address(write_pointer[7:0]),
        .write_data   (write_data[31:0]),
        .scan_en      (scan_en)
    );

    csa_sram_256x32 u_sram_high (
        .read_clk     (clk_read),
        .read_enable  (read_issue),
        .read_address (issue_pointer[7:0]),
        .read_data    (read_word[63:32]),
        .write_clk    (clk_acq),
        .write_enable (write_valid),
        .write_address(write_pointer[7:0]),
        .write_data   (write_data[63:32]),
        .scan_en      (scan_en)
    );

    // read side

    reg        landing;
    reg [1:0]  entry_count;
    reg        entry_write;
    reg        entry_read;
    reg [63:0] entry0;
    reg [63:0] entry1;

    wire [8:0] write_gray_sync;
    wire [8:0] issue_pointer_next;
    wire       available;
    wire       pop_record;
    wire       token_ready;
    wire [2:0] occupancy;

    // Clock both synchronisers from the ungated branch, since their outputs wake the dispatch region
    csa_sync #(.WIDTH(9)) u_sync_write_pointer (
        .clk  (clk_core),
        .rst_n(rst_core_n),
        .d    (write_gray),
        .q    (write_gray_sync)
    );

    // Sample the acquisition reset as a level, so that it clears the read side only at a core edge
    csa_sync #(.WIDTH(1)) u_sync_acq_reset (
        .clk  (clk_core),
        .rst_n(rst_core_n),
        .d    (rst_acq_n),
        .q    (acq_run)
    );

    assign write_pointer_sync = gray_to_binary(write_gray_sync);
    assign issue_pointer_next = issue_pointer + 9'd1;
    assign available          = write_pointer_sync != issue_pointer;
    assign pop_record         = acq_run & (entry_count != 2'd0) & out_ready;
    assign occupancy          = {1'b0, entry_count} + {2'b00, landing} - {2'b00, pop_record};
    assign read_issue         = acq_run & available & ~token_here & ~issue_hold & (occupancy < 3'd2);

    // The flush token is not stored, so a read-side clear cannot lose it
    assign token_ready = acq_run & token_here & ~landing & (entry_count == 2'd0);
    assign pop_token   = token_ready & out_ready;

    // Empty the FIFO on an acquisition reset by moving the read pointer up to the write pointer, in
    // every cycle of the reset so that the last writes before it are dropped as well
    always @(posedge clk_read or negedge rst_core_n) begin
        if (!rst_core_n) begin
            issue_pointer <= 9'd0;
            read_gray     <= 9'd0;
            landing       <= 1'b0;
            entry_count   <= 2'd0;
            entry_write   <= 1'b0;
            entry_read    <= 1'b0;
            read_alive    <= 1'b0;
        end else if (!acq_run) begin
            issue_pointer <= write_pointer_sync;
            read_gray     <= write_gray_sync;
            landing       <= 1'b0;
            entry_count   <= 2'd0;
            entry_write   <= 1'b0;
            entry_read    <= 1'b0;
            read_alive    <= 1'b0;
        end else begin
            landing <= read_issue;
            if (read_issue) begin
                issue_pointer <= issue_pointer_next;
                read_gray     <= issue_pointer_next ^ (issue_pointer_next >> 1);
            end
            if (landing) begin
                entry_write <= ~entry_write;
            end
            if (pop_record) begin
                entry_read <= ~entry_read;
            end
            entry_count <= occupancy[1:0];
            read_alive <= 1'b1;
        end
    end

    always @(posedge clk_read) begin
        if (landing && !entry_write) begin
            entry0 <= read_word;
        end
        if (landing && entry_write) begin
            entry1 <= read_word;
        end
    end

    assign out_valid   = (acq_run & (entry_count != 2'd0)) | token_ready;
    assign out_token   = entry_count == 2'd0;
    assign out_columns = token_columns;
    assign out_data    = entry_read ? entry1 : entry0;

    assign wake        = (write_gray_sync != read_gray) | (acq_run ^ read_alive);
    assign busy        = landing | (entry_count != 2'd0) | marks_waiting;

endmodule
