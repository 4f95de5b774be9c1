// Forwarding proof harness

module grid_rmw_check (
    input wire        clk,
    input wire        record_valid,
    input wire [71:0] record_data,
    input wire        drain_issue,
    input wire        drain_bank,
    input wire [8:0]  drain_address,
    input wire        drain_last,
    input wire        drain_active,
    input wire [5:0]  drain_row
);

    reg reset_done = 1'b0;

    always @(posedge clk) begin
        reset_done <= 1'b1;
    end

    wire rst_n = reset_done;

    wire        record_issue;
    wire        update_read;
    wire        update_read_bank;
    wire [8:0]  update_read_address;
    wire        update_write;
    wire        update_write_bank;
    wire [8:0]  update_write_address;
    wire [63:0] update_write_data;
    wire        clear_write;
    wire        clear_write_bank;
    wire [8:0]  clear_write_address;
    wire [31:0] read_a_even;
    wire [31:0] read_a_odd;
    wire [31:0] read_b_even;
    wire [31:0] read_b_odd;
    wire        drain_word_valid;
    wire [63:0] drain_word;
    wire        drain_word_last;
    wire        pipeline_busy;

    grid_rmw rmw (
        .clk_core             (clk),
        .rst_n                (rst_n),
        .record_valid         (record_valid),
        .record_data          (record_data),
        .record_issue         (record_issue),
        .drain_issue          (drain_issue),
        .drain_bank           (drain_bank),
        .drain_address        (drain_address),
        .drain_last           (drain_last),
        .drain_active         (drain_active),
        .drain_row            (drain_row),
        .update_read          (update_read),
        .update_read_bank     (update_read_bank),
        .update_read_address  (update_read_address),
        .update_write         (update_write),
        .update_write_bank    (update_write_bank),
        .update_write_address (update_write_address),
        .update_write_data    (update_write_data),
        .clear_write          (clear_write),
        .clear_write_bank     (clear_write_bank),
        .clear_write_address  (clear_write_address),
        .read_a_even          (read_a_even),
        .read_a_odd           (read_a_odd),
        .read_b_even          (read_b_even),
        .read_b_odd           (read_b_odd),
        .drain_word_valid     (drain_word_valid),
        .drain_word           (drain_word),
        .drain_word_last      (drain_word_last),
        .pipeline_busy        (pipeline_busy)
    );

    grid_sram #(.BANK(1'b0)) sram_a_even (
        .clk_core (clk), .scan_en (1'b0),
        .update_read (update_read), .update_read_bank (update_read_bank), .update_read_address (update_read_address),
        .drain_read (drain_issue), .drain_read_bank (drain_bank), .drain_read_address (drain_address),
        .update_write (update_write), .update_write_bank (update_write_bank), .update_write_address (update_write_address),
        .update_write_data (update_write_data[31:0]),
        .clear_write (clear_write), .clear_write_bank (clear_write_bank), .clear_write_address (clear_write_address),
        .init_write (1'b0), .init_address (9'd0),
        .read_data (read_a_even)
    );

    grid_sram #(.BANK(1'b1)) sram_a_odd (
        .clk_core (clk), .scan_en (1'b0),
        .update_read (update_read), .update_read_bank (update_read_bank), .update_read_address (update_read_address),
        .drain_read (drain_issue), .drain_read_bank (drain_bank), .drain_read_address (drain_address),
        .update_write (update_write), .update_write_bank (update_write_bank), .update_write_address (update_write_address),
        .update_write_data (update_write_data[31:0]),
        .clear_write (clear_write), .clear_write_bank (clear_write_bank), .clear_write_address (clear_write_address),
        .init_write (1'b0), .init_address (9'd0),
        .read_data (read_a_odd)
    );

    grid_sram #(.BANK(1'b0)) sram_b_even (
        .clk_core (clk), .scan_en (1'b0),
        .update_read (update_read), .update_read_bank (update_read_bank), .update_read_address (update_read_address),
        .drain_read (drain_issue), .drain_read_bank (drain_bank), .drain_read_address (drain_address),
        .update_write (update_write), .update_write_bank (update_write_bank), .update_write_address (update_write_address),
        .update_write_data (update_write_data[63:32]),
        .clear_write (clear_write), .clear_write_bank (clear_write_bank), .clear_write_address (clear_write_address),
        .init_write (1'b0), .init_address (9'd0),
        .read_data (read_b_even)
    );

    grid_sram #(.BANK(1'b1)) sram_b_odd (
        .clk_core (clk), .scan_en (1'b0),
        .update_read (update_read), .update_read_bank (update_read_bank), .update_read_address (update_read_address),
        .drain_read (drain_issue), .drain_read_bank (drain_bank), .drain_read_address (drain_address),
        .update_write (update_write), .update_write_bank (update_write_bank), .update_write_address (update_write_address),
        .update_write_data (update_write_data[63:32]),
        .clear_write (clear_write), .clear_write_bank (clear_write_bank), .clear_write_address (clear_write_address),
        .init_write (1'b0), .init_address (9'd0),
        .read_data (read_b_odd)
    );

    // Pick one cell, any of the 1,024, and hold it for the whole run. Every SRAM model stores
    // only this cell's word, and the plain memory below is kept for this cell alone.
    wire [9:0] tracked_key;

    always @(*) begin
        assume (sram_a_even.memory.tracked_address == tracked_key[8:0]);
        assume (sram_a_odd.memory.tracked_address == tracked_key[8:0]);
        assume (sram_b_even.memory.tracked_address == tracked_key[8:0]);
        assume (sram_b_odd.memory.tracked_address == tracked_key[8:0]);
    end

    // issue nothing during reset
    always @(*) begin
        if (!rst_n) begin
            assume (!record_valid);
            assume (!drain_issue);
        end
    end

    // apply the update rule to one stored word
    function [63:0] apply_record;
        input [63:0] stored;
        input [71:0] record;
        reg   [31:0] word_a;
        reg   [31:0] word_b;
        begin
            word_a = stored[31:0];
            word_b = stored[63:32];
            if (!word_a[31] || record[46:31] > word_a[15:0]) begin
                word_a = {1'b1, record[61:31]};
            end
            if (record[29:16] != 14'h3FFF && (!word_b[31] || record[29:16] < word_b[29:16])) begin
                word_b = {1'b1, record[30:0]};
            end
            apply_record = {word_b, word_a};
        end
    endfunction

    // The plain read-modify-write memory holds the word that the last op on the tracked cell
    // left, taken from the checked write of that op. Every op reaches S3 after the op ahead of
    // it, so at S3 the memory holds exactly what the op must have read.
    reg [63:0] plain_word = 64'd0;

    wire [9:0] record_key = {record_data[66], record_data[71:67], record_data[65:62]};
    wire [9:0] drain_key = {drain_bank, drain_address};

    // carry each op to S3
    reg [2:0]  record_expect_valid = 3'd0;
    reg [9:0]  record_expect_key [1:3];
    reg [71:0] record_expect_data [1:3];
    reg [2:0]  drain_expect_valid = 3'd0;
    reg [9:0]  drain_expect_key [1:3];
    reg [1:0]  drain_expect_last;
    reg [63:0] drain_word_s3;

    always @(posedge clk) begin
        record_expect_valid <= {record_expect_valid[1:0], record_issue};
        record_expect_key[1] <= record_key;
        record_expect_key[2] <= record_expect_key[1];
        record_expect_key[3] <= record_expect_key[2];
        record_expect_data[1] <= record_data;
        record_expect_data[2] <= record_expect_data[1];
        record_expect_data[3] <= record_expect_data[2];

        drain_expect_valid <= {drain_expect_valid[1:0], drain_issue};
        drain_expect_key[1] <= drain_key;
        drain_expect_key[2] <= drain_expect_key[1];
        drain_expect_key[3] <= drain_expect_key[2];
        drain_expect_last <= {drain_expect_last[0], drain_last};
        drain_word_s3 <= drain_word;
    end

    wire [9:0]  update_key = record_expect_key[3];
    wire        update_tracked = update_key == tracked_key;
    wire [63:0] update_expect = apply_record(plain_word, record_expect_data[3]);
    wire [9:0]  clear_key = drain_expect_key[3];
    wire        clear_tracked = clear_key == tracked_key;

    always @(posedge clk) begin
        if (update_write && update_tracked) begin
            plain_word <= update_write_data;
        end
        if (clear_write && clear_tracked) begin
            plain_word <= 64'd0;
        end
    end

    // check every write address, and the data of every write and drained word on the tracked cell
    always @(*) begin
        if (rst_n) begin
            assert (!(record_issue && drain_issue && record_key[9] == drain_key[9]));
            assert (update_write == record_expect_valid[2]);
            if (update_write) begin
                assert ({update_write_bank, update_write_address} == update_key);
            end
            if (update_write && update_tracked) begin
                assert (update_write_data == update_expect);
            end
            assert (clear_write == drain_expect_valid[2]);
            if (clear_write) begin
                assert ({clear_write_bank, clear_write_address} == clear_key);
            end
            if (clear_write && clear_tracked) begin
                assert (drain_word_s3 == plain_word);
            end
            assert (drain_word_valid == drain_expect_valid[1]);
            if (drain_word_valid) begin
                assert (drain_word_last == drain_expect_last[1]);
            end
        end
    end

    // Hold the stored word of the tracked cell equal to the plain memory. Induction needs this,
    // since a step from an arbitrary state could otherwise start with the two words apart.
    always @(*) begin
        if (tracked_key[9]) begin
            assert (sram_a_odd.memory.tracked_word == plain_word[31:0]);
            assert (sram_b_odd.memory.tracked_word == plain_word[63:32]);
        end else begin
            assert (sram_a_even.memory.tracked_word == plain_word[31:0]);
            assert (sram_b_even.memory.tracked_word == plain_word[63:32]);
        end
    end

    // track recent issues for the cover goals
    reg [3:0] record_history = 4'd0;
    reg [9:0] record_history_key [1:4];
    reg [3:0] drain_history = 4'd0;
    reg [9:0] drain_history_key [1:4];

    always @(posedge clk) begin
        record_history <= {record_history[2:0], record_issue};
        record_history_key[1] <= record_key;
        record_history_key[2] <= record_history_key[1];
        record_history_key[3] <= record_history_key[2];
        record_history_key[4] <= record_history_key[3];
        drain_history <= {drain_history[2:0], drain_issue};
        drain_history_key[1] <= drain_key;
        drain_history_key[2] <= drain_history_key[1];
        drain_history_key[3] <= drain_history_key[2];
        drain_history_key[4] <= drain_history_key[3];
    end

    // reach records at distances 1 to 4 and drains in flight
    always @(*) begin
        if (rst_n) begin
            cover (record_issue && record_history == 4'b1111
                   && record_key == record_history_key[1] && record_key == record_history_key[2]
                   && record_key == record_history_key[3] && record_key == record_history_key[4]);
            cover (record_issue && record_history[3] && record_key == record_history_key[4]
                   && record_key != record_history_key[1] && record_key != record_history_key[2]
                   && record_key != record_history_key[3]);
            cover (drain_issue && record_history[0] && drain_key == record_history_key[1]);
            cover (drain_issue && record_history[2] && drain_key == record_history_key[3]
                   && !(record_history[0] && drain_key == record_history_key[1])
                   && !(record_history[1] && drain_key == record_history_key[2]));
            cover (record_issue && drain_history[3] && record_key == drain_history_key[4]);
            cover (drain_issue && drain_history[0] && drain_key == drain_history_key[1]);
        end
    end

endmodule
