// SRAM clear after reset

module grid_init (
    input  wire       clk_core,
    input  wire       rst_n,
    output reg        active,
    output reg  [8:0] address
);

    // sweep every bank address once
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b1;
            address <= 9'd0;
        end else if (active) begin
            address <= address + 9'd1;
            active <= ~&address;
        end
    end

endmodule
