// Regional clock enables

module csa_clock_enable (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       fifo_wake,
    input  wire       fifo_busy,
    input  wire       gain_busy,
    input  wire       dispatch_busy,
    input  wire       merge_busy,
    input  wire       bridge_wake,
    input  wire       fire_wake,
    input  wire       error_wake,
    input  wire [3:0] grid_drain_valid,

    input  wire [3:0] grid_demand,
    input  wire [3:0] grid_busy,

    output wire       enable_dispatch,
    output wire [3:0] enable_grid
);

    // demand of each region for the next edge

    wire       dispatch_demand;
    wire [3:0] grid_next;

    assign dispatch_demand = fifo_wake | fifo_busy | gain_busy | dispatch_busy | merge_busy |
                             bridge_wake | fire_wake | error_wake | (grid_drain_valid != 4'd0);

    assign grid_next = grid_demand | grid_busy;

    // one flop beside each gate

    reg       enable_dispatch_flop;
    reg [3:0] enable_grid_flop;

    // Start open, so that every partition clears its SRAMs after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_dispatch_flop <= 1'b1;
            enable_grid_flop     <= 4'b1111;
        end else begin
            enable_dispatch_flop <= dispatch_demand;
            enable_grid_flop     <= grid_next;
        end
    end

    assign enable_dispatch = enable_dispatch_flop;
    assign enable_grid     = enable_grid_flop;

endmodule
