// AHB-Lite slave

module csa_ahb_slave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,

    input  wire        core_rst_n,

    output reg         request,
    output reg         request_write,
    output reg  [9:0]  request_address,
    output reg  [3:0]  request_strobe,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] read_data
);

    // Start the acknowledge synchroniser at 1, so that after a fabric reset no request is raised before it reads 0
    wire acknowledge_sync;
    wire core_alive;

    csa_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_bridge_ack (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (acknowledge),
        .q    (acknowledge_sync)
    );

    // Start at 1 as well, so that a transfer in the first cycle after a fabric reset waits instead of failing
    csa_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_core_reset (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (core_rst_n),
        .q    (core_alive)
    );

    // address phase checks

    wire       transfer;
    wire       in_map;
    wire       aligned;
    wire       refused;
    wire [3:0] strobe;

    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign in_map   = ((ahb_haddr[11:8] == 4'h0) & (ahb_haddr[7:2] <= 6'd11)) | (ahb_haddr[11:8] == 4'h1);
    assign aligned  = (ahb_hsize == 3'd0) |
                      ((ahb_hsize == 3'd1) & ~ahb_haddr[0]) |
                      ((ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0));
    assign refused  = ~in_map | ~aligned | ~core_alive;

    assign strobe = (ahb_hsize == 3'd2) ? 4'b1111 :
                    (ahb_hsize == 3'd1) ? (ahb_haddr[1] ? 4'b1100 : 4'b0011) :
                    (4'b0001 << ahb_haddr[1:0]);

    // data phase

    localparam [1:0] STATE_IDLE         = 2'd0;
    localparam [1:0] STATE_WAIT         = 2'd1;
    localparam [1:0] STATE_ERROR_FIRST  = 2'd2;
    localparam [1:0] STATE_ERROR_SECOND = 2'd3;

    reg  [1:0] state;
    wire       address_phase;

    assign address_phase = transfer & ((state == STATE_IDLE) | (state == STATE_ERROR_SECOND));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            ahb_hrdata    <= 32'd0;
            request       <= 1'b0;
        end else begin
            case (state)
                STATE_WAIT: begin
                    if (!core_alive) begin
                        state     <= STATE_ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                        request   <= 1'b0;
                    end else if (!request && !acknowledge_sync) begin
                        request <= 1'b1;
                    end else if (request && acknowledge_sync) begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata    <= read_data;
                        request       <= 1'b0;
                    end
                end
                STATE_ERROR_FIRST: begin
                    state         <= STATE_ERROR_SECOND;
                    ahb_hreadyout <= 1'b1;
                end
                default: begin
                    if (address_phase && refused) begin
                        state         <= STATE_ERROR_FIRST;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end else if (address_phase) begin
                        state         <= STATE_WAIT;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b0;
                    end else begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hresp     <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Load the held transfer only on a new one, and never reset it
    always @(posedge clk) begin
        if (address_phase && !refused) begin
            request_write   <= ahb_hwrite;
            request_address <= ahb_haddr[11:2];
            request_strobe  <= strobe;
        end
        if (state == STATE_WAIT && !request && !acknowledge_sync) begin
            request_wdata <= ahb_hwdata;
        end
    end

endmodule
