package fbd_pkg;

  // surface
  localparam int SURFACE_TILES_X = 160;
  localparam int SURFACE_TILES_Y = 409;
  localparam int SURFACE_WIDTH = 1280;
  localparam int SURFACE_HEIGHT = 3272;

  // command opcodes, word 0 bits 31:28
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_CONFIG = 4'h1;
  localparam logic [3:0] OP_IRQ = 4'h2;
  localparam logic [3:0] OP_WAIT_VBLANK = 4'h3;
  localparam logic [3:0] OP_FLUSH = 4'h4;
  localparam logic [3:0] OP_FILL = 4'h5;
  localparam logic [3:0] OP_COPY = 4'h6;
  localparam logic [3:0] OP_PALETTE_LOAD = 4'h7;
  localparam logic [3:0] OP_PALETTE_TILE = 4'h8;
  localparam logic [3:0] OP_XFORM_TILE = 4'h9;

  // configuration registers
  localparam logic [7:0] REG_SCAN_BASE = 8'h01;
  localparam logic [7:0] REG_H_TIMING0 = 8'h02;
  localparam logic [7:0] REG_H_TIMING1 = 8'h03;
  localparam logic [7:0] REG_V_TIMING0 = 8'h04;
  localparam logic [7:0] REG_V_TIMING1 = 8'h05;
  localparam logic [7:0] REG_SOFT_RESET = 8'h06;

  // engines, in the order of the lookup order queue
  localparam logic [1:0] ENGINE_FILL = 2'd0;
  localparam logic [1:0] ENGINE_PALETTE = 2'd1;
  localparam logic [1:0] ENGINE_XFORM = 2'd2;
  localparam logic [1:0] ENGINE_COPY = 2'd3;

endpackage
