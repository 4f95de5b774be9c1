// Grid SRAM bank

module grid_sram #(
    parameter [0:0] BANK = 1'b0
) (
    input  wire        clk_core,
    input  wire        scan_en,

    // port A reads
    input  wire        update_read,
    input  wire        update_read_bank,
    input  wire [8:0]  update_read_address,
    input  wire        drain_read,
    input  wire        drain_read_bank,
    input  wire [8:0]  drain_read_address,

    // port B writes
    input  wire        update_write,
    input  wire        update_write_bank,
    input  wire [8:0]  update_write_address,
    input  wire [31:0] update_write_data,
    input  wire        clear_write,
    input  wire        clear_write_bank,
    input  wire [8:0]  clear_write_address,
    input  wire        init_write,
    input  wire [8:0]  init_address,

    output reg  [31:0] read_data
);

    wire [31:0] read_out;

    // select the port A source
    wire       drain_here = drain_read & (drain_read_bank == BANK);
    wire       update_here = update_read & (update_read_bank == BANK);
    wire [8:0] read_address = drain_here ? drain_read_address : update_read_address;

    // select the port B source, clears and the init sweep write zero
    wire       clear_here = clear_write & (clear_write_bank == BANK);
    wire       write_here = update_write & (update_write_bank == BANK);
    wire       write_zero = clear_here | init_write;
    wire [8:0] write_address = init_write ? init_address : (clear_here ? clear_write_address : update_write_address);
    wire [31:0] write_data = {32{~write_zero}} & update_write_data;

    // hold both enables off during scan shift
    wire read_enable = ~scan_en & (drain_here | update_here);
    wire write_enable = ~scan_en & (write_zero | write_here);

    RM_IHPSG13_2P_512x32_c2_bm_bist memory (
        .A_CLK       (clk_core),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_out),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk_core),
        .B_MEN       (write_enable),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // capture port A with no logic in between
    always @(posedge clk_core) begin
        read_data <= read_out;
    end

endmodule
