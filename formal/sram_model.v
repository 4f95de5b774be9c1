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

    // Only address bits 4 and 0 are stored, since the harness keeps every other bit at zero.
    // The array starts cleared, as grid_init leaves it.
    reg  [31:0] words [0:3];
    reg  [31:0] read_word;
    wire [31:0] undefined_word;
    integer     index;

    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            words[index] = 32'd0;
        end
    end

    wire       read = A_MEN & A_REN;
    wire       write = B_MEN & B_WEN;
    wire [1:0] read_index = {A_ADDR[4], A_ADDR[0]};
    wire [1:0] write_index = {B_ADDR[4], B_ADDR[0]};

    // return an arbitrary word for a read that meets a write to its address
    always @(posedge A_CLK) begin
        if (read) begin
            if (write && A_ADDR == B_ADDR) begin
                read_word <= undefined_word;
            end else begin
                read_word <= words[read_index];
            end
        end
    end

    always @(posedge B_CLK) begin
        if (write) begin
            words[write_index] <= B_DIN;
        end
    end

    assign A_DOUT = read_word;
    assign B_DOUT = 32'd0;

    // check the wrapper ties and the address window
    always @(*) begin
        assert (!A_WEN);
        assert (!B_REN);
        assert (A_DLY && B_DLY);
        assert (&A_BM && &B_BM);
        assert (!A_BIST_EN && !B_BIST_EN);
        if (read) begin
            assert (A_ADDR[8:5] == 4'd0 && A_ADDR[3:1] == 3'd0);
        end
        if (write) begin
            assert (B_ADDR[8:5] == 4'd0 && B_ADDR[3:1] == 3'd0);
        end
    end

endmodule
