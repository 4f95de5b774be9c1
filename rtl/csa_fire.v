// Scan-axis backlash, grid lines and fire

module csa_fire (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step_up,
    input  wire        step_down,
    input  wire [11:0] backlash,
    input  wire [15:0] pitch,
    input  wire [1:0]  fire_control,
    input  wire [15:0] index_position,

    output reg         fire_pulse,
    output reg  [5:0]  fire_row,
    output reg  [15:0] line,
    output reg  [15:0] phase,

    output wire        table_write,
    output reg  [5:0]  table_row,
    output reg  [15:0] table_line,
    output reg  [15:0] table_index,
    output reg         table_lost,
    output wire        wake
);

    `include "puli_config.vh"

    // copy the settings beside the fire logic
    // The registers sit at the far end of the strip. Taking their values one cycle late leaves
    // those wires a whole cycle and keeps this logic beside the encoder and fire pins.

    reg [11:0] backlash_copy;
    reg [15:0] pitch_copy;
    reg [1:0]  fire_control_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backlash_copy     <= BACKLASH_RESET;
            pitch_copy        <= PITCH_RESET;
            fire_control_copy <= FIRE_CONTROL_RESET;
        end else begin
            backlash_copy     <= backlash;
            pitch_copy        <= pitch;
            fire_control_copy <= fire_control;
        end
    end

    // backlash: play is the raw position less the corrected one, 0 to B

    reg [11:0] play;
    reg        move_up;
    reg        move_down;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            play      <= 12'd0;
            move_up   <= 1'b0;
            move_down <= 1'b0;
        end else begin
            move_up   <= step_up & (play >= backlash_copy);
            move_down <= step_down & (play == 12'd0);
            if (step_up && play < backlash_copy) begin
                play <= play + 12'd1;
            end else if (step_down && play != 12'd0) begin
                play <= play - 12'd1;
            end
        end
    end

    // grid lines

    wire [16:0] phase_up;
    wire        wrap_up;
    wire [15:0] phase_down;
    wire [15:0] line_down;
    wire        crossing;
    wire        fire;
    wire [15:0] line_fire;
    reg         fire_strobe;
    reg  [5:0]  fire_tag;

    assign phase_up   = {1'b0, phase} + 17'd1;
    assign wrap_up    = phase_up >= {1'b0, pitch_copy};
    assign phase_down = (phase == 16'd0) ? pitch_copy - 16'd1 : phase - 16'd1;
    assign line_down  = (phase == 16'd0) ? line - 16'd1 : line;
    assign crossing   = (move_up & wrap_up) | (move_down & (phase_down == 16'd0));
    assign line_fire  = move_up ? line + 16'd1 : line_down;

    // fire control: bit 0 enables firing, bit 1 fires on forward steps of c only
    assign fire       = crossing & fire_control_copy[0] & (move_up | ~fire_control_copy[1]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line        <= 16'd0;
            phase       <= 16'd0;
            fire_strobe <= 1'b0;
            fire_tag    <= 6'd0;
        end else begin
            fire_strobe <= fire;
            if (move_up) begin
                if (wrap_up) begin
                    phase <= 16'd0;
                    line  <= line + 16'd1;
                end else begin
                    phase <= phase_up[15:0];
                end
            end else if (move_down) begin
                phase <= phase_down;
                line  <= line_down;
            end
            if (fire) begin
                fire_tag <= line_fire[5:0];
            end
        end
    end

    // output stage beside the fire pins
    // The fire logic stands with the registers that configure it, far from the fire pins, so
    // the trigger passes one more flop, placed at the pins, and leaves the block from there.

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fire_pulse <= 1'b0;
            fire_row   <= 6'd0;
        end else begin
            fire_pulse <= fire_strobe;
            fire_row   <= fire_tag;
        end
    end

    // holding register, written into the table three edges after the fire

    reg hold_pending;
    reg hold_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_pending <= 1'b0;
            hold_age     <= 1'b0;
            table_row    <= 6'd0;
            table_line   <= 16'd0;
            table_index  <= 16'd0;
            table_lost   <= 1'b0;
        end else begin
            if (fire && (!hold_pending || hold_age)) begin
                hold_pending <= 1'b1;
                hold_age     <= 1'b0;
                table_row    <= line_fire[5:0];
                table_line   <= line_fire;
                table_index  <= index_position;
                table_lost   <= 1'b0;
            end else begin
                if (fire) begin
                    table_lost <= 1'b1;
                end
                if (hold_pending && hold_age) begin
                    hold_pending <= 1'b0;
                end else if (hold_pending) begin
                    hold_age <= 1'b1;
                end
            end
        end
    end

    assign table_write = hold_pending & hold_age;
    assign wake        = hold_pending;

endmodule
