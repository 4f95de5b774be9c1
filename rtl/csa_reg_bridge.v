// Register bridge, core half

module csa_reg_bridge (
    input  wire        clk_core,
    input  wire        clk_gated,
    input  wire        rst_n,
    input  wire        fab_rst_n,

    input  wire        request,
    input  wire        request_write,
    input  wire [9:0]  request_address,
    input  wire [3:0]  request_strobe,
    input  wire [31:0] request_wdata,
    output reg         acknowledge,
    output reg  [31:0] read_data,

    output wire        access,
    output reg         access_write,
    output reg  [9:0]  access_address,
    output reg  [3:0]  access_strobe,
    output reg  [31:0] access_wdata,
    input  wire [31:0] access_rdata,

    output wire        wake
);

    // Clock both synchronisers from the ungated branch, since the request wakes the dispatch region
    wire request_sync;
    wire fab_alive;

    csa_sync #(.WIDTH(1)) u_sync_bridge_request (
        .clk  (clk_core),
        .rst_n(rst_n),
        .d    (request),
        .q    (request_sync)
    );

    csa_sync #(.WIDTH(1)) u_sync_fab_reset (
        .clk  (clk_core),
        .rst_n(rst_n),
        .d    (fab_rst_n),
        .q    (fab_alive)
    );

    // four-phase handshake

    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_ACCESS = 2'd1;
    localparam [1:0] STATE_DONE   = 2'd2;

    reg  [1:0] state;
    wire       take;

    assign take   = (state == STATE_IDLE) & request_sync & fab_alive;
    assign access = state == STATE_ACCESS;

    always @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n) begin
            state       <= STATE_IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take) begin
                        state <= STATE_ACCESS;
                    end
                end
                STATE_ACCESS: begin
                    state       <= STATE_DONE;
                    acknowledge <= 1'b1;
                end
                default: begin
                    if (!request_sync || !fab_alive) begin
                        state       <= STATE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Hold the access and its read data in flops without reset, so that a reset never changes them mid-access
    always @(posedge clk_gated) begin
        if (take) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_strobe  <= request_strobe;
            access_wdata   <= request_wdata;
        end
        if (access) begin
            read_data <= access_rdata;
        end
    end

    assign wake = request_sync | (state != STATE_IDLE);

endmodule
