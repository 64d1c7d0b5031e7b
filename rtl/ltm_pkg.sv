// Baranof-LTM shared types and constants
package ltm_pkg;

  // pixel and channel formats
  localparam int PIX_W = 12;
  localparam int RGB_W = 3 * PIX_W;
  localparam int WEIGHT_W = 10;
  localparam int GAIN_W = 16;
  localparam int OFFSET_W = 16;

  // grid and table geometry
  localparam int CELL_COLS = 32;
  localparam int ROWS = 16;
  localparam int LUMA_BINS = 8;
  localparam int TILE_COLS = 8;
  localparam int SEAM_TILES = 32;
  localparam int HIST_BINS = 16;
  localparam int TONE_POINTS = 64;

  // unity gain in Q4.12
  localparam logic [GAIN_W-1:0] GAIN_ONE = 16'h1000;

  // register addresses, byte offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_FRAME_COUNT = 16'h000C;
  localparam logic [15:0] REG_CELL_W = 16'h0010;
  localparam logic [15:0] REG_ROW_H = 16'h0014;
  localparam logic [15:0] REG_SEAM = 16'h0018;
  localparam logic [15:0] REG_RECIP_CELL_W = 16'h001C;
  localparam logic [15:0] REG_RECIP_TILE_W = 16'h0020;
  localparam logic [15:0] REG_RECIP_ROW_H = 16'h0024;
  localparam logic [15:0] REG_RIDGE = 16'h0028;
  localparam logic [15:0] REG_WEIGHT_CAP = 16'h002C;
  localparam logic [15:0] REG_REVISION = 16'h0030;
  localparam logic [15:0] REG_TONE_BASE = 16'h0100;

  // status bits
  localparam int ST_LINE_LENGTH = 0;
  localparam int ST_EARLY_SOF = 1;
  localparam int ST_MISSING_SOF = 2;
  localparam int ST_MISSING_OVL_LAST = 3;
  localparam int STATUS_W = 4;

  // configuration as loaded into the shadow registers at a frame start
  typedef struct packed {
    logic [9:0] cell_w;
    logic [9:0] row_h;
    logic [3:0] seam;
    logic [17:0] recip_cell_w;
    logic [17:0] recip_tile_w;
    logic [19:0] recip_row_h;
    logic [15:0] ridge;
    logic [15:0] weight_cap;
  } cfg_t;

  typedef logic [TONE_POINTS-1:0][GAIN_W-1:0] tone_t;

endpackage
