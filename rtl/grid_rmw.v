// Grid read-modify-write pipeline

module grid_rmw (
    input  wire        clk_core,
    input  wire        rst_n,

    // record at the queue head
    input  wire        record_valid,
    input  wire [71:0] record_data,
    output wire        record_issue,

    // drain read issued this cycle
    input  wire        drain_issue,
    input  wire        drain_bank,
    input  wire [8:0]  drain_address,
    input  wire        drain_last,
    input  wire        drain_active,
    input  wire [5:0]  drain_row,

    // SRAM requests
    output wire        update_read,
    output wire        update_read_bank,
    output wire [8:0]  update_read_address,
    output wire        update_write,
    output wire        update_write_bank,
    output wire [8:0]  update_write_address,
    output wire [63:0] update_write_data,
    output wire        clear_write,
    output wire        clear_write_bank,
    output wire [8:0]  clear_write_address,

    // captured port A data
    input  wire [31:0] read_a_even,
    input  wire [31:0] read_a_odd,
    input  wire [31:0] read_b_even,
    input  wire [31:0] read_b_odd,

    // drained cell
    output wire        drain_word_valid,
    output wire [63:0] drain_word,
    output wire        drain_word_last,

    output wire        pipeline_busy
);

    // source select bits
    localparam STAGE3 = 0;
    localparam STAGE4 = 1;
    localparam STAGE5 = 2;
    localparam EVEN   = 3;
    localparam ODD    = 4;

    // record lane
    reg         s1_valid;
    reg         s1_bank;
    reg  [8:0]  s1_address;
    reg  [30:0] s1_record_a;
    reg  [30:0] s1_record_b;
    reg         s2_valid;
    reg         s2_bank;
    reg  [8:0]  s2_address;
    reg  [30:0] s2_record_a;
    reg  [30:0] s2_record_b;
    reg         s2_arrival;
    reg  [4:0]  s2_select;
    reg         s3_valid;
    reg         s3_bank;
    reg  [8:0]  s3_address;
    reg  [63:0] s3_result;
    reg         s4_valid;
    reg         s4_bank;
    reg  [8:0]  s4_address;
    reg  [63:0] s4_result;
    reg  [63:0] s5_result;

    // drain lane
    reg         drain_s1_valid;
    reg         drain_s1_bank;
    reg  [8:0]  drain_s1_address;
    reg         drain_s1_last;
    reg         drain_s2_valid;
    reg         drain_s2_bank;
    reg  [8:0]  drain_s2_address;
    reg         drain_s2_last;
    reg  [4:0]  drain_s2_select;
    reg         drain_s3_valid;
    reg         drain_s3_bank;
    reg  [8:0]  drain_s3_address;
    reg         drain_s4_valid;
    reg         drain_s4_bank;
    reg  [8:0]  drain_s4_address;

    // pick the nearest earlier write to the cell, one-hot, or nothing for a cleared cell
    function [4:0] source_select;
        input       bank;
        input [2:0] update_hit;
        input [2:0] clear_hit;
        reg   [2:0] any_hit;
        begin
            any_hit = update_hit | clear_hit;
            source_select[STAGE3] = update_hit[0];
            source_select[STAGE4] = ~any_hit[0] & update_hit[1];
            source_select[STAGE5] = ~any_hit[0] & ~any_hit[1] & update_hit[2];
            source_select[EVEN] = ~|any_hit & ~bank;
            source_select[ODD] = ~|any_hit & bank;
        end
    endfunction

    // merge the selected sources of one grid word
    function [31:0] merge_word;
        input [4:0]  select;
        input [31:0] stage3;
        input [31:0] stage4;
        input [31:0] stage5;
        input [31:0] even;
        input [31:0] odd;
        begin
            merge_word = ({32{select[STAGE3]}} & stage3)
                       | ({32{select[STAGE4]}} & stage4)
                       | ({32{select[STAGE5]}} & stage5)
                       | ({32{select[EVEN]}} & even)
                       | ({32{select[ODD]}} & odd);
        end
    endfunction

    // S0 issue
    wire [5:0] record_row = record_data[71:66];
    wire       record_bank = record_row[0];
    wire [8:0] record_address = {record_row[5:1], record_data[65:62]};

    // hold a record whose bank the drain reads in this cycle
    wire bank_conflict = drain_issue & (drain_bank == record_bank);

    // hold a record of a row until the last clear of that row is written
    wire row_draining = (drain_active & (drain_row == record_row))
                      | (drain_s1_valid & ({drain_s1_address[8:4], drain_s1_bank} == record_row))
                      | (drain_s2_valid & ({drain_s2_address[8:4], drain_s2_bank} == record_row))
                      | (drain_s3_valid & ({drain_s3_address[8:4], drain_s3_bank} == record_row));

    assign record_issue = record_valid & ~bank_conflict & ~row_draining;
    assign update_read = record_issue;
    assign update_read_bank = record_bank;
    assign update_read_address = record_address;

    // S1 forwarding matches against the ops that will be in S3, S4 and S5
    wire [9:0] s1_key = {s1_bank, s1_address};
    wire [9:0] drain_s1_key = {drain_s1_bank, drain_s1_address};
    wire [9:0] s2_key = {s2_bank, s2_address};
    wire [9:0] s3_key = {s3_bank, s3_address};
    wire [9:0] s4_key = {s4_bank, s4_address};
    wire [9:0] drain_s2_key = {drain_s2_bank, drain_s2_address};
    wire [9:0] drain_s3_key = {drain_s3_bank, drain_s3_address};
    wire [9:0] drain_s4_key = {drain_s4_bank, drain_s4_address};

    wire [2:0] s1_update_hit;
    wire [2:0] s1_clear_hit;
    wire [2:0] drain_s1_update_hit;
    wire [2:0] drain_s1_clear_hit;

    assign s1_update_hit[0] = s2_valid & (s2_key == s1_key);
    assign s1_update_hit[1] = s3_valid & (s3_key == s1_key);
    assign s1_update_hit[2] = s4_valid & (s4_key == s1_key);
    assign s1_clear_hit[0] = drain_s2_valid & (drain_s2_key == s1_key);
    assign s1_clear_hit[1] = drain_s3_valid & (drain_s3_key == s1_key);
    assign s1_clear_hit[2] = drain_s4_valid & (drain_s4_key == s1_key);

    assign drain_s1_update_hit[0] = s2_valid & (s2_key == drain_s1_key);
    assign drain_s1_update_hit[1] = s3_valid & (s3_key == drain_s1_key);
    assign drain_s1_update_hit[2] = s4_valid & (s4_key == drain_s1_key);
    assign drain_s1_clear_hit[0] = drain_s2_valid & (drain_s2_key == drain_s1_key);
    assign drain_s1_clear_hit[1] = drain_s3_valid & (drain_s3_key == drain_s1_key);
    assign drain_s1_clear_hit[2] = drain_s4_valid & (drain_s4_key == drain_s1_key);

    // S2 forwarding mux
    wire [31:0] s2_stored_a = merge_word(s2_select, s3_result[31:0], s4_result[31:0], s5_result[31:0],
                                         read_a_even, read_a_odd);
    wire [31:0] s2_stored_b = merge_word(s2_select, s3_result[63:32], s4_result[63:32], s5_result[63:32],
                                         read_b_even, read_b_odd);

    // S2 compare and select
    wire s2_take_a = ~s2_stored_a[31] | (s2_record_a[15:0] > s2_stored_a[15:0]);
    wire s2_take_b = s2_arrival & (~s2_stored_b[31] | (s2_record_b[29:16] < s2_stored_b[29:16]));
    wire [31:0] s2_result_a = s2_take_a ? {1'b1, s2_record_a} : s2_stored_a;
    wire [31:0] s2_result_b = s2_take_b ? {1'b1, s2_record_b} : s2_stored_b;

    // S2 drained word
    assign drain_word_valid = drain_s2_valid;
    assign drain_word_last = drain_s2_last;
    assign drain_word[31:0] = merge_word(drain_s2_select, s3_result[31:0], s4_result[31:0], s5_result[31:0],
                                         read_a_even, read_a_odd);
    assign drain_word[63:32] = merge_word(drain_s2_select, s3_result[63:32], s4_result[63:32], s5_result[63:32],
                                          read_b_even, read_b_odd);

    // S3 writes
    assign update_write = s3_valid;
    assign update_write_bank = s3_bank;
    assign update_write_address = s3_address;
    assign update_write_data = s3_result;
    assign clear_write = drain_s3_valid;
    assign clear_write_bank = drain_s3_bank;
    assign clear_write_address = drain_s3_address;

    assign pipeline_busy = s1_valid | s2_valid | s3_valid | drain_s1_valid | drain_s2_valid | drain_s3_valid;

    // advance the valid bits every cycle
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            drain_s1_valid <= 1'b0;
            drain_s2_valid <= 1'b0;
            drain_s3_valid <= 1'b0;
            drain_s4_valid <= 1'b0;
        end else begin
            s1_valid <= record_issue;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            drain_s1_valid <= drain_issue;
            drain_s2_valid <= drain_s1_valid;
            drain_s3_valid <= drain_s2_valid;
            drain_s4_valid <= drain_s3_valid;
        end
    end

    // advance the data without reset
    always @(posedge clk_core) begin
        s1_bank <= record_bank;
        s1_address <= record_address;
        s1_record_a <= record_data[61:31];
        s1_record_b <= record_data[30:0];

        s2_bank <= s1_bank;
        s2_address <= s1_address;
        s2_record_a <= s1_record_a;
        s2_record_b <= s1_record_b;
        s2_arrival <= (s1_record_b[29:16] != 14'h3FFF);
        s2_select <= source_select(s1_bank, s1_update_hit, s1_clear_hit);

        s3_bank <= s2_bank;
        s3_address <= s2_address;
        s3_result <= {s2_result_b, s2_result_a};

        s4_bank <= s3_bank;
        s4_address <= s3_address;
        s4_result <= s3_result;

        s5_result <= s4_result;

        drain_s1_bank <= drain_bank;
        drain_s1_address <= drain_address;
        drain_s1_last <= drain_last;

        drain_s2_bank <= drain_s1_bank;
        drain_s2_address <= drain_s1_address;
        drain_s2_last <= drain_s1_last;
        drain_s2_select <= source_select(drain_s1_bank, drain_s1_update_hit, drain_s1_clear_hit);

        drain_s3_bank <= drain_s2_bank;
        drain_s3_address <= drain_s2_address;

        drain_s4_bank <= drain_s3_bank;
        drain_s4_address <= drain_s3_address;
    end

    // check that the two lanes never share a bank
    always @(posedge clk_core) begin
        if (rst_n) begin
            assert (!(record_issue && drain_issue && record_bank == drain_bank));
        end
    end

endmodule
