// Puli-CSA shared sizes

// partition record queue, 8 to 24 entries
localparam integer QUEUE_DEPTH = 24;

// reset values of the encoder and fire settings
localparam [15:0] FILTER_RESET   = 16'h0404;
localparam [11:0] BACKLASH_RESET = 12'd0;
localparam [15:0] PITCH_RESET    = 16'd16;
localparam [1:0]  FIRE_CONTROL_RESET = 2'b01;
