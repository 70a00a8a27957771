localparam integer PHASES_PER_TILE = 4;
