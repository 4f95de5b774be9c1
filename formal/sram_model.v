// Two-port SRAM model for the forwarding proof

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    // Store the word at tracked_address alone and return an arbitrary word for every other
    // read, so the proof holds whatever the other cells contain. The script leaves
    // tracked_address free but constant and other_word free in every cycle. The word starts
    // cleared, as grid_init leaves it.
    wire [8:0]  tracked_address;
    wire [31:0] other_word;
    reg  [31:0] tracked_word = 32'd0;
    reg  [31:0] read_word;

    wire read = A_MEN & A_REN;
    wire write = B_MEN & B_WEN;
    wire read_tracked = A_ADDR == tracked_address;
    wire write_tracked = B_ADDR == tracked_address;

    // return an arbitrary word for a read that meets a write to its address
    always @(posedge A_CLK) begin
        if (read) begin
            if (read_tracked && !(write && write_tracked)) begin
                read_word <= tracked_word;
            end else begin
                read_word <= other_word;
            end
        end
    end

    always @(posedge B_CLK) begin
        if (write && write_tracked) begin
            tracked_word <= B_DIN;
        end
    end

    assign A_DOUT = read_word;
    assign B_DOUT = 32'd0;

    // check the wrapper ties
    always @(*) begin
        assert (!A_WEN);
        assert (!B_REN);
        assert (A_DLY && B_DLY);
        assert (&A_BM && &B_BM);
        assert (!A_BIST_EN && !B_BIST_EN);
    end

endmodule
