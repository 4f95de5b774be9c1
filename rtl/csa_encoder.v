// Quadrature encoder input

module csa_encoder #(
    parameter integer   COUNT_POSITION = 0,
    parameter     [7:0] LENGTH_RESET   = 8'd4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enc_a,
    input  wire        enc_b,
    input  wire [7:0]  filter_length,
    input  wire        transfer_enable,

    output reg         step_up,
    output reg         step_down,
    output reg         error_pending,
    output wire [15:0] position
);

    // copy the filter length beside the filter
    // The registers sit at the far end of the strip. Taking their value one cycle late leaves that
    // wire a whole cycle and keeps the filter beside the encoder pins.

    reg [7:0] length;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length <= LENGTH_RESET;
        end else begin
            length <= filter_length;
        end
    end

    // synchronise both inputs

    wire [1:0] synced;

    csa_sync #(.WIDTH(2)) u_sync_input (
        .clk  (clk),
        .rst_n(rst_n),
        .d    ({enc_a, enc_b}),
        .q    (synced)
    );

    // glitch filter on each input

    wire [1:0] accepted;
    wire [1:0] accepted_next;

    genvar channel;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_filter
            reg        level;
            reg  [7:0] held;
            wire [8:0] held_next;
            wire       differs;
            wire       take;

            assign differs   = synced[channel] != level;
            assign held_next = {1'b0, held} + 9'd1;
            assign take      = differs & (held_next >= {1'b0, length});

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    level <= 1'b0;
                    held  <= 8'd0;
                end else begin
                    if (take) begin
                        level <= synced[channel];
                    end
                    if (differs && !take) begin
                        held <= held_next[7:0];
                    end else begin
                        held <= 8'd0;
                    end
                end
            end

            assign accepted[channel]      = level;
            assign accepted_next[channel] = take ? synced[channel] : level;
        end
    endgenerate

    // 4x decode: {a, b} runs 00, 10, 11, 01 forward, so its phase is {b, a ^ b}

    wire [1:0] phase_now;
    wire [1:0] phase_next;
    wire [1:0] phase_step;
    wire       both_changed;

    assign phase_now    = {accepted[0], accepted[1] ^ accepted[0]};
    assign phase_next   = {accepted_next[0], accepted_next[1] ^ accepted_next[0]};
    assign phase_step   = phase_next - phase_now;
    assign both_changed = (accepted ^ accepted_next) == 2'b11;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_up       <= 1'b0;
            step_down     <= 1'b0;
            error_pending <= 1'b0;
        end else begin
            step_up   <= phase_step == 2'd1;
            step_down <= phase_step == 2'd3;

            // Hold an error until the dispatch region is clocked, where the status register takes it
            error_pending <= (error_pending & ~transfer_enable) | both_changed;
        end
    end

    // position counter

    generate
        if (COUNT_POSITION != 0) begin : g_position
            reg [15:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else if (step_up) begin
                    count <= count + 16'd1;
                end else if (step_down) begin
                    count <= count - 16'd1;
                end
            end

            assign position = count;
        end else begin : g_no_position
            assign position = 16'd0;
        end
    endgenerate

endmodule
