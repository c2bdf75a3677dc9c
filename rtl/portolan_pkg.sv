// ============================================================================
// portolan_pkg.sv  Shared parameters of Portolan-TMO
// ============================================================================

package portolan_pkg;

  // Sizing
  localparam int TONE_CURVE_ENTRIES = 32;

  // Widths
  localparam int PIXEL_WIDTH  = 20;
  localparam int CODE_WIDTH   = 16;
  localparam int LUMA_WIDTH   = 12;
  localparam int GAIN_WIDTH   = 10;
  localparam int CELL_WIDTH   = 10;
  localparam int SUM_WIDTH    = 24;
  localparam int COUNT_WIDTH  = 8;
  localparam int CFG_WIDTH    = 20;
  localparam int CREDITS      = 8;

  // Configuration register addresses
  localparam logic [7:0] CFG_HEIGHT       = 8'h00;
  localparam logic [7:0] CFG_IN_WIDTH     = 8'h01;
  localparam logic [7:0] CFG_APRON_LEFT   = 8'h02;
  localparam logic [7:0] CFG_APRON_RIGHT  = 8'h03;
  localparam logic [7:0] CFG_FIRST_COLUMN = 8'h04;
  localparam logic [7:0] CFG_GRID_X_STEP  = 8'h05;
  localparam logic [7:0] CFG_GRID_Y_STEP  = 8'h06;
  localparam logic [7:0] CFG_GRID_Z_STEP  = 8'h07;
  localparam logic [7:0] CFG_DETAIL_GAIN  = 8'h08;
  localparam logic [7:0] CFG_TONE_CURVE   = 8'h80;

  // Register reset values
  localparam logic [11:0] RESET_HEIGHT      = 12'd16;
  localparam logic [10:0] RESET_IN_WIDTH    = 11'd64;
  localparam logic [19:0] RESET_GRID_STEP   = 20'd32768;
  localparam logic [19:0] RESET_GRID_Z_STEP = 20'd205;
  localparam logic [11:0] RESET_DETAIL_GAIN = 12'd256;

  // Packet
  localparam logic [7:0] PACKET_SYNC    = 8'hC5;
  localparam int         PACKET_PAYLOAD = 21 + TONE_CURVE_ENTRIES;

endpackage
