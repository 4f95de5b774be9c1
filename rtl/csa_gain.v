// Per-beam gain

module csa_gain (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        table_write,
    input  wire [5:0]  table_index,
    input  wire [1:0]  table_strobe,
    input  wire [15:0] table_wdata,
    output wire [15:0] table_rdata,

    input  wire        in_valid,
    input  wire        in_token,
    input  wire        in_columns,
    input  wire [63:0] in_data,
    output wire        in_ready,

    output wire        out_valid,
    output wire        out_token,
    output wire        out_columns,
    output wire [73:0] out_record,
    input  wire        out_ready,

    output wire        busy,
    output wire        token_busy
);

    // gain table

    wire [1023:0] gain_flat;

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_table
            reg  [15:0] gain;
            wire        selected;

            assign selected = table_write & (table_index == entry);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    gain <= 16'h0100;
                end else begin
                    if (selected && table_strobe[0]) begin
                        gain[7:0] <= table_wdata[7:0];
                    end
                    if (selected && table_strobe[1]) begin
                        gain[15:8] <= table_wdata[15:8];
                    end
                end
            end

            assign gain_flat[entry*16 +: 16] = gain;
        end
    endgenerate

    assign table_rdata = gain_flat[table_index*16 +: 16];

    // stage handshakes

    reg  valid1;
    reg  valid2;
    reg  valid3;
    reg  token1;
    reg  token2;
    reg  token3;
    reg  columns1;
    reg  columns2;
    reg  columns3;
    wire ready1;
    wire ready2;
    wire ready3;

    assign ready3   = ~valid3 | out_ready;
    assign ready2   = ~valid2 | ready3;
    assign ready1   = ~valid1 | ready2;
    assign in_ready = ready1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1   <= 1'b0;
            valid2   <= 1'b0;
            valid3   <= 1'b0;
            token1   <= 1'b0;
            token2   <= 1'b0;
            token3   <= 1'b0;
            columns1 <= 1'b0;
            columns2 <= 1'b0;
            columns3 <= 1'b0;
        end else begin
            if (ready1) begin
                valid1   <= in_valid;
                token1   <= in_valid & in_token;
                columns1 <= in_columns;
            end
            if (ready2) begin
                valid2   <= valid1;
                token2   <= valid1 & token1;
                columns2 <= columns1;
            end
            if (ready3) begin
                valid3   <= valid2;
                token3   <= valid2 & token2;
                columns3 <= columns2;
            end
        end
    end

    // stage 1: look up the gain of the beam

    reg [63:0] record1;
    reg [15:0] gain1;

    always @(posedge clk) begin
        if (ready1) begin
            record1 <= in_data;
            gain1   <= gain_flat[in_data[63:58]*16 +: 16];
        end
    end

    // stage 2: partial products on each gain nibble

    reg [11:0] beam_row2;
    reg [13:0] a_time2;
    reg [13:0] b_time2;
    reg [63:0] a_parts2;
    reg [63:0] b_parts2;

    wire [63:0] a_parts;
    wire [63:0] b_parts;

    genvar nibble;
    generate
        for (nibble = 0; nibble < 4; nibble = nibble + 1) begin : g_part
            assign a_parts[nibble*16 +: 16] = record1[51:40] * gain1[nibble*4 +: 4];
            assign b_parts[nibble*16 +: 16] = record1[25:14] * gain1[nibble*4 +: 4];
        end
    endgenerate

    always @(posedge clk) begin
        if (ready2) begin
            beam_row2 <= record1[63:52];
            a_time2   <= record1[39:26];
            b_time2   <= record1[13:0];
            a_parts2  <= a_parts;
            b_parts2  <= b_parts;
        end
    end

    // stage 3: sum, drop eight fraction bits, saturate

    wire [20:0] a_low;
    wire [20:0] b_low;
    wire [19:0] a_sum;
    wire [19:0] b_sum;
    wire        a_saturated;
    wire        b_saturated;

    // The two upper nibbles carry no fraction bits, so only the two lower ones are added before the shift
    assign a_low       = {1'b0, a_parts2[31:16], 4'd0} + {5'd0, a_parts2[15:0]};
    assign b_low       = {1'b0, b_parts2[31:16], 4'd0} + {5'd0, b_parts2[15:0]};
    assign a_sum       = {a_parts2[63:48], 4'd0} + {4'd0, a_parts2[47:32]} + {7'd0, a_low[20:8]};
    assign b_sum       = {b_parts2[63:48], 4'd0} + {4'd0, b_parts2[47:32]} + {7'd0, b_low[20:8]};
    assign a_saturated = a_sum[19:16] != 4'd0;
    assign b_saturated = b_sum[19:16] != 4'd0;

    reg [11:0] beam_row3;
    reg [13:0] a_time3;
    reg [13:0] b_time3;
    reg        a_sat3;
    reg        b_sat3;
    reg [15:0] a_amp3;
    reg [15:0] b_amp3;

    always @(posedge clk) begin
        if (ready3) begin
            beam_row3 <= beam_row2;
            a_time3   <= a_time2;
            b_time3   <= b_time2;
            a_sat3    <= a_saturated;
            b_sat3    <= b_saturated;
            a_amp3    <= a_saturated ? 16'hFFFF : a_sum[15:0];
            b_amp3    <= b_saturated ? 16'hFFFF : b_sum[15:0];
        end
    end

    assign out_valid   = valid3;
    assign out_token   = token3;
    assign out_columns = columns3;
    assign out_record  = {beam_row3, a_sat3, a_time3, a_amp3, b_sat3, b_time3, b_amp3};

    assign busy       = valid1 | valid2 | valid3;
    assign token_busy = token1 | token2 | token3;

endmodule
