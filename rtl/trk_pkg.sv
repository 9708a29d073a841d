package trk_pkg;

  // trk_part accepts 8 only
  localparam int LANES = 8;
  localparam int CHANNELS = (LANES == 8) ? 64 : 40;
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 20;

  // code types
  localparam logic [2:0] CODE_CA = 3'd0;
  localparam logic [2:0] CODE_L2CM = 3'd1;
  localparam logic [2:0] CODE_L2CL = 3'd2;
  localparam logic [2:0] CODE_L5I = 3'd3;
  localparam logic [2:0] CODE_L5Q = 3'd4;

endpackage
