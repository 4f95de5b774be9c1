// Two-port SRAM, 256 x 32

module csa_sram_256x32 (
    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data,

    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,

    input  wire        scan_en
);

    // hold both ports idle during shift
    wire read_active;
    wire write_active;

    assign read_active  = read_enable & ~scan_en;
    assign write_active = write_enable & ~scan_en;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK      (read_clk),
        .A_MEN      (read_active),
        .A_WEN      (1'b0),
        .A_REN      (read_active),
        .A_ADDR     (read_address),
        .A_DIN      (32'd0),
        .A_DLY      (1'b1),
        .A_DOUT     (read_data),
        .A_BM       (32'hFFFF_FFFF),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN (32'd0),
        .A_BIST_BM  (32'd0),
        .B_CLK      (write_clk),
        .B_MEN      (write_active),
        .B_WEN      (write_active),
        .B_REN      (1'b0),
        .B_ADDR     (write_address),
        .B_DIN      (write_data),
        .B_DLY      (1'b1),
        .B_DOUT     (),
        .B_BM       (32'hFFFF_FFFF),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN (32'd0),
        .B_BIST_BM  (32'd0)
    );

endmodule
