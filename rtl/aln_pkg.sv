// Shared sizes, field positions and configuration defaults of the aligner.
package aln_pkg;

  // CORRELATION ARRAY
  parameter int LAGS_H = 16;            // horizontal lags per tile
  parameter int LAGS_V = 2;             // vertical lags per tile
  parameter int TILES = 8;
  parameter int CLIP_PX = 64;           // template edge in pixels
  parameter int WINDOW_PX = 80;         // image window edge in pixels
  parameter int ROWS_PER_WORD = 16;
  parameter int SCORE_W = 30;
  parameter int PIXEL_W = 8;
  parameter int TMPL_W = 9;             // template operand after mean removal

  // SCAN
  parameter int TILE_SCAN_CHAINS = 2;
  parameter int TOP_CORE_CHAINS = 3;
  parameter int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CORE_CHAINS + 1;

  // CONFIGURATION RING
  parameter int COEF_W = 12;
  parameter int RING_W = 4 * COEF_W + TILES;

  typedef struct packed {
    logic [TILES-1:0]  tile_enable;
    logic [COEF_W-1:0] coef3;
    logic [COEF_W-1:0] coef2;
    logic [COEF_W-1:0] coef1;
    logic [COEF_W-1:0] coef0;
  } ring_cfg_t;

  // Point-spread kernel 1612, 1000, 224, 18: sums to 4096 over seven taps.
  parameter ring_cfg_t RING_DEFAULT = '{
    tile_enable: 8'hff,
    coef3:       12'd18,
    coef2:       12'd224,
    coef1:       12'd1000,
    coef0:       12'd1612
  };

  // RESULT WORD
  parameter int RES_SCORE_LSB = 0;
  parameter int RES_DX_LSB = 30;
  parameter int RES_DY_LSB = 34;
  parameter int RES_QX_LSB = 38;
  parameter int RES_QY_LSB = 47;
  parameter int RES_EDGE_X = 56;
  parameter int RES_EDGE_Y = 57;
  parameter int RES_SEQ_LSB = 58;

endpackage
