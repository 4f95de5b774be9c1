// Puli-CSA shared sizes

// partition record queue, 8 to 24 entries
localparam integer QUEUE_DEPTH = 24;
