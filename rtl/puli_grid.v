// Grid partition

module puli_grid (
    input  wire        clk_core,
    input  wire        rst_n,

    input  wire        rec_valid,
    input  wire        rec_close,
    input  wire [71:0] rec_data,
    output wire        rec_ready,

    output wire        drain_valid,
    output wire [63:0] drain_data,
    output wire        drain_last,
    input  wire        drain_ready,
    input  wire [4:0]  drain_columns,

    output reg         busy,

    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    wire        init_active;
    wire [8:0]  init_address;

    wire        head_valid;
    wire        head_close;
    wire [71:0] head_data;
    wire        head_pop;
    wire        queue_busy;

    wire        record_issue;
    wire        token_accept;

    wire        drain_issue;
    wire        drain_bank;
    wire [8:0]  drain_address;
    wire        drain_issue_last;
    wire        drain_active;
    wire [5:0]  drain_row;
    wire        drain_busy;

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

    // scan chains are stitched in the flow
    assign scan_out = 2'b00;

    grid_init init (
        .clk_core (clk_core),
        .rst_n    (rst_n),
        .active   (init_active),
        .address  (init_address)
    );

    grid_queue queue (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .hold       (init_active),
        .rec_valid  (rec_valid),
        .rec_close  (rec_close),
        .rec_data   (rec_data),
        .rec_ready  (rec_ready),
        .head_valid (head_valid),
        .head_close (head_close),
        .head_data  (head_data),
        .head_pop   (head_pop),
        .queue_busy (queue_busy)
    );

    // send records to the pipeline and close tokens to the drain
    assign head_pop = record_issue | token_accept;

    grid_rmw rmw (
        .clk_core             (clk_core),
        .rst_n                (rst_n),
        .record_valid         (head_valid & ~head_close),
        .record_data          (head_data),
        .record_issue         (record_issue),
        .drain_issue          (drain_issue),
        .drain_bank           (drain_bank),
        .drain_address        (drain_address),
        .drain_last           (drain_issue_last),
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

    grid_drain drain (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .drain_columns (drain_columns),
        .token_valid   (head_valid & head_close),
        .token_row     (head_data[71:66]),
        .token_accept  (token_accept),
        .issue         (drain_issue),
        .issue_bank    (drain_bank),
        .issue_address (drain_address),
        .issue_last    (drain_issue_last),
        .active        (drain_active),
        .row           (drain_row),
        .word_valid    (drain_word_valid),
        .word          (drain_word),
        .word_last     (drain_word_last),
        .drain_valid   (drain_valid),
        .drain_data    (drain_data),
        .drain_last    (drain_last),
        .drain_ready   (drain_ready),
        .drain_busy    (drain_busy)
    );

    // gate A grid
    grid_sram #(.BANK(1'b0)) sram_a_even (
        .clk_core             (clk_core),
        .scan_en              (scan_en),
        .update_read          (update_read),
        .update_read_bank     (update_read_bank),
        .update_read_address  (update_read_address),
        .drain_read           (drain_issue),
        .drain_read_bank      (drain_bank),
        .drain_read_address   (drain_address),
        .update_write         (update_write),
        .update_write_bank    (update_write_bank),
        .update_write_address (update_write_address),
        .update_write_data    (update_write_data[31:0]),
        .clear_write          (clear_write),
        .clear_write_bank     (clear_write_bank),
        .clear_write_address  (clear_write_address),
        .init_write           (init_active),
        .init_address         (init_address),
        .read_data            (read_a_even)
    );

    grid_sram #(.BANK(1'b1)) sram_a_odd (
        .clk_core             (clk_core),
        .scan_en              (scan_en),
        .update_read          (update_read),
        .update_read_bank     (update_read_bank),
        .update_read_address  (update_read_address),
        .drain_read           (drain_issue),
        .drain_read_bank      (drain_bank),
        .drain_read_address   (drain_address),
        .update_write         (update_write),
        .update_write_bank    (update_write_bank),
        .update_write_address (update_write_address),
        .update_write_data    (update_write_data[31:0]),
        .clear_write          (clear_write),
        .clear_write_bank     (clear_write_bank),
        .clear_write_address  (clear_write_address),
        .init_write           (init_active),
        .init_address         (init_address),
        .read_data            (read_a_odd)
    );

    // gate B grid
    grid_sram #(.BANK(1'b0)) sram_b_even (
        .clk_core             (clk_core),
        .scan_en              (scan_en),
        .update_read          (update_read),
        .update_read_bank     (update_read_bank),
        .update_read_address  (update_read_address),
        .drain_read           (drain_issue),
        .drain_read_bank      (drain_bank),
        .drain_read_address   (drain_address),
        .update_write         (update_write),
        .update_write_bank    (update_write_bank),
        .update_write_address (update_write_address),
        .update_write_data    (update_write_data[63:32]),
        .clear_write          (clear_write),
        .clear_write_bank     (clear_write_bank),
        .clear_write_address  (clear_write_address),
        .init_write           (init_active),
        .init_address         (init_address),
        .read_data            (read_b_even)
    );

    grid_sram #(.BANK(1'b1)) sram_b_odd (
        .clk_core             (clk_core),
        .scan_en              (scan_en),
        .update_read          (update_read),
        .update_read_bank     (update_read_bank),
        .update_read_address  (update_read_address),
        .drain_read           (drain_issue),
        .drain_read_bank      (drain_bank),
        .drain_read_address   (drain_address),
        .update_write         (update_write),
        .update_write_bank    (update_write_bank),
        .update_write_address (update_write_address),
        .update_write_data    (update_write_data[63:32]),
        .clear_write          (clear_write),
        .clear_write_bank     (clear_write_bank),
        .clear_write_address  (clear_write_address),
        .init_write           (init_active),
        .init_address         (init_address),
        .read_data            (read_b_odd)
    );

    // include the port so that busy is high in every cycle that holds anything
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b1;
        end else begin
            busy <= rec_valid | queue_busy | pipeline_busy | drain_busy | init_active;
        end
    end

endmodule
