package puffin_pkg;

  localparam int LANES = 4;
  localparam int PORTS = 5;
  localparam int XBAR_LANES = LANES * PORTS;
  localparam int CFG_BYTES = 48;
  localparam int TILES = 8;

  // channel order at every tile
  localparam int PORT_N = 0;
  localparam int PORT_E = 1;
  localparam int PORT_S = 2;
  localparam int PORT_W = 3;
  localparam int PORT_PE = 4;

  // channel width codes
  localparam logic [1:0] WIDTH_8 = 2'd0;
  localparam logic [1:0] WIDTH_16 = 2'd1;
  localparam logic [1:0] WIDTH_32 = 2'd2;

  // configuration byte offsets
  localparam int CFG_WIDTH = 0;
  localparam int CFG_PE_CONTROL = 1;
  localparam int CFG_PE_LENGTH = 2;
  localparam int CFG_COEF = 3;
  localparam int CFG_SELECT = 7;
  localparam int CFG_DEPTH = 27;

endpackage
