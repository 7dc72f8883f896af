// Aligner top level: front units, feeder, unload, nine SRAMs and eight correlation tiles.
module aln_top
  import aln_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,

  // RECTANGLES
  input  logic                   rect_valid,
  input  logic [63:0]            rect_data,
  output logic                   rect_ready,

  // IMAGE
  input  logic                   img_valid,
  input  logic [127:0]           img_data,
  input  logic                   img_last,
  output logic                   img_ready,

  // RESULTS
  output logic                   res_valid,
  output logic [63:0]            res_data,
  input  logic                   res_ready,

  // CONFIGURATION RING
  input  logic                   cfg_in,
  input  logic                   cfg_load,
  output logic                   cfg_out,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_sync;
  logic ring_rst_sync;

  aln_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_sync)
  );

  aln_reset_sync u_ring_reset_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_rst_sync)
  );

  // CONFIGURATION
  ring_cfg_t holding;
  logic      update_toggle;
  ring_cfg_t pending_cfg;

  aln_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync),
    .scan_en       (scan_en),
    .cfg_in        (cfg_in),
    .cfg_load      (cfg_load),
    .cfg_out       (cfg_out),
    .holding       (holding),
    .update_toggle (update_toggle)
  );

  aln_config u_config (
    .clk           (core_clk),
    .rst_n         (core_rst_sync),
    .scan_en       (scan_en),
    .holding       (holding),
    .update_toggle (update_toggle),
    .pending       (pending_cfg)
  );

  // COVERAGE PAIR
  logic      cov_wr_free;
  logic      cov_wr_sel;
  logic      cov_wr_done;
  ring_cfg_t cov_wr_side;
  logic      cov_rd_full;
  logic      cov_rd_sel;
  logic      cov_rd_done;
  ring_cfg_t cov_rd_side;

  aln_pingpong #(.SIDE_W(RING_W)) u_cov_pair (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .wr_free (cov_wr_free),
    .wr_sel  (cov_wr_sel),
    .wr_done (cov_wr_done),
    .wr_side (cov_wr_side),
    .rd_full (cov_rd_full),
    .rd_sel  (cov_rd_sel),
    .rd_done (cov_rd_done),
    .rd_side (cov_rd_side)
  );

  // RASTERIZER
  logic         rast_own;
  logic         rast_clear;
  logic         rast_rd_en;
  logic         rast_wr_en;
  logic [7:0]   rast_addr;
  logic [127:0] rast_wr_data;
  logic [127:0] rast_rd_data;

  aln_rasterizer u_rasterizer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync),
    .scan_en     (scan_en),
    .rect_valid  (rect_valid),
    .rect_data   (rect_data),
    .rect_ready  (rect_ready),
    .pending_cfg (pending_cfg),
    .cov_wr_free (cov_wr_free),
    .cov_wr_done (cov_wr_done),
    .cov_wr_side (cov_wr_side),
    .cov_own     (rast_own),
    .cov_clear   (rast_clear),
    .cov_rd_en   (rast_rd_en),
    .cov_wr_en   (rast_wr_en),
    .cov_addr    (rast_addr),
    .cov_wr_data (rast_wr_data),
    .cov_rd_data (rast_rd_data)
  );

  // TEMPLATE PAIR
  logic        tmpl_wr_free;
  logic        tmpl_wr_sel;
  logic        tmpl_wr_done;
  logic [15:0] tmpl_wr_side;
  logic        tmpl_rd_full;
  logic        tmpl_rd_sel;
  logic        tmpl_rd_done;
  logic [15:0] tmpl_rd_side;

  aln_pingpong #(.SIDE_W(16)) u_tmpl_pair (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .wr_free (tmpl_wr_free),
    .wr_sel  (tmpl_wr_sel),
    .wr_done (tmpl_wr_done),
    .wr_side (tmpl_wr_side),
    .rd_full (tmpl_rd_full),
    .rd_sel  (tmpl_rd_sel),
    .rd_done (tmpl_rd_done),
    .rd_side (tmpl_rd_side)
  );

  // BLUR
  logic         blur_cov_rd_en;
  logic         blur_cov_wr_en;
  logic [7:0]   blur_cov_addr;
  logic [127:0] blur_cov_wr_data;
  logic [127:0] blur_cov_rd_data;
  logic         blur_tmpl_wr_en;
  logic [7:0]   blur_tmpl_addr;
  logic [127:0] blur_tmpl_wr_data;

  aln_blur u_blur (
    .clk          (core_clk),
    .rst_n        (core_rst_sync),
    .scan_en      (scan_en),
    .cov_rd_full  (cov_rd_full),
    .cov_rd_done  (cov_rd_done),
    .cov_rd_side  (cov_rd_side),
    .cov_rd_en    (blur_cov_rd_en),
    .cov_wr_en    (blur_cov_wr_en),
    .cov_addr     (blur_cov_addr),
    .cov_wr_data  (blur_cov_wr_data),
    .cov_rd_data  (blur_cov_rd_data),
    .tmpl_wr_free (tmpl_wr_free),
    .tmpl_wr_done (tmpl_wr_done),
    .tmpl_wr_side (tmpl_wr_side),
    .tmpl_wr_en   (blur_tmpl_wr_en),
    .tmpl_addr    (blur_tmpl_addr),
    .tmpl_wr_data (blur_tmpl_wr_data)
  );

  // COVERAGE MEMORIES
  // The rasterizer owns the pair's write buffer while it fills a clip and both buffers
  // while it clears them after reset; the blur owns the read buffer.
  logic [1:0]         rast_owns;
  logic [1:0]         blur_owns;
  logic [1:0][127:0]  cov_rd_data;

  assign rast_owns[0] = rast_clear | (rast_own & ~cov_wr_sel);
  assign rast_owns[1] = rast_clear | (rast_own & cov_wr_sel);
  assign blur_owns[0] = ~cov_rd_sel;
  assign blur_owns[1] = cov_rd_sel;

  aln_sram #(.WIDTH(128)) u_cov_a (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .scan_en (scan_en),
    .rd_en   (rast_owns[0] ? rast_rd_en : blur_owns[0] & blur_cov_rd_en),
    .wr_en   (rast_owns[0] ? rast_wr_en : blur_owns[0] & blur_cov_wr_en),
    .addr    (rast_owns[0] ? rast_addr : blur_cov_addr),
    .wr_data (rast_owns[0] ? rast_wr_data : blur_cov_wr_data),
    .rd_data (cov_rd_data[0])
  );

  aln_sram #(.WIDTH(128)) u_cov_b (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .scan_en (scan_en),
    .rd_en   (rast_owns[1] ? rast_rd_en : blur_owns[1] & blur_cov_rd_en),
    .wr_en   (rast_owns[1] ? rast_wr_en : blur_owns[1] & blur_cov_wr_en),
    .addr    (rast_owns[1] ? rast_addr : blur_cov_addr),
    .wr_data (rast_owns[1] ? rast_wr_data : blur_cov_wr_data),
    .rd_data (cov_rd_data[1])
  );

  assign rast_rd_data = cov_rd_data[cov_wr_sel];
  assign blur_cov_rd_data = cov_rd_data[cov_rd_sel];

  // IMAGE PAIR
  logic image_wr_free;
  logic image_wr_sel;
  logic image_wr_done;
  logic image_rd_full;
  logic image_rd_sel;
  logic image_rd_done;
  logic image_rd_side;

  aln_pingpong #(.SIDE_W(0)) u_image_pair (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .wr_free (image_wr_free),
    .wr_sel  (image_wr_sel),
    .wr_done (image_wr_done),
    .wr_side (1'b0),
    .rd_full (image_rd_full),
    .rd_sel  (image_rd_sel),
    .rd_done (image_rd_done),
    .rd_side (image_rd_side)
  );

  // IMAGE WRITER
  logic         writer_even_wr_en;
  logic         writer_odd_wr_en;
  logic [7:0]   writer_addr;
  logic [127:0] writer_data;

  aln_image_writer u_image_writer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync),
    .scan_en     (scan_en),
    .img_valid   (img_valid),
    .img_data    (img_data),
    .img_last    (img_last),
    .img_ready   (img_ready),
    .img_wr_free (image_wr_free),
    .img_wr_done (image_wr_done),
    .even_wr_en  (writer_even_wr_en),
    .odd_wr_en   (writer_odd_wr_en),
    .wr_addr     (writer_addr),
    .wr_data     (writer_data)
  );

  // FEEDER
  logic               feed_tmpl_rd_en_a;
  logic               feed_tmpl_rd_en_b;
  logic [7:0]         feed_tmpl_addr;
  logic [127:0]       tmpl_rd_data_a;
  logic [127:0]       tmpl_rd_data_b;
  logic               feed_image_rd_en_a;
  logic               feed_image_rd_en_b;
  logic [7:0]         feed_even_addr;
  logic [7:0]         feed_odd_addr;
  logic [127:0]       image_even_data_a;
  logic [127:0]       image_even_data_b;
  logic [127:0]       image_odd_data_a;
  logic [127:0]       image_odd_data_b;
  logic               unload_ready;
  logic               clip_done;
  logic [TILES-1:0]   clip_enable;
  logic [TILES-1:0]   feed_enable;
  logic               feed_compute;
  logic               feed_first;
  logic               feed_last;
  logic [TMPL_W-1:0]  feed_operand;
  logic [127:0]       feed_pixel;

  aln_feeder u_feeder (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync),
    .scan_en           (scan_en),
    .tmpl_full         (tmpl_rd_full),
    .tmpl_sel          (tmpl_rd_sel),
    .tmpl_mean         (tmpl_rd_side[7:0]),
    .tmpl_tile_enable  (tmpl_rd_side[15:8]),
    .tmpl_done         (tmpl_rd_done),
    .tmpl_rd_en_a      (feed_tmpl_rd_en_a),
    .tmpl_rd_en_b      (feed_tmpl_rd_en_b),
    .tmpl_addr         (feed_tmpl_addr),
    .tmpl_rd_data_a    (tmpl_rd_data_a),
    .tmpl_rd_data_b    (tmpl_rd_data_b),
    .image_full        (image_rd_full),
    .image_sel         (image_rd_sel),
    .image_done        (image_rd_done),
    .image_rd_en_a     (feed_image_rd_en_a),
    .image_rd_en_b     (feed_image_rd_en_b),
    .image_even_addr   (feed_even_addr),
    .image_odd_addr    (feed_odd_addr),
    .image_even_data_a (image_even_data_a),
    .image_even_data_b (image_even_data_b),
    .image_odd_data_a  (image_odd_data_a),
    .image_odd_data_b  (image_odd_data_b),
    .unload_ready      (unload_ready),
    .clip_done         (clip_done),
    .clip_enable       (clip_enable),
    .bc_enable         (feed_enable),
    .bc_compute        (feed_compute),
    .bc_first          (feed_first),
    .bc_last           (feed_last),
    .bc_operand        (feed_operand),
    .bc_pixel          (feed_pixel)
  );

  // TEMPLATE MEMORIES
  // The blur writes the pair's write buffer and the feeder reads the other one.
  aln_sram #(.WIDTH(128)) u_tmpl_a (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .scan_en (scan_en),
    .rd_en   (feed_tmpl_rd_en_a),
    .wr_en   (blur_tmpl_wr_en & ~tmpl_wr_sel),
    .addr    (feed_tmpl_rd_en_a ? feed_tmpl_addr : blur_tmpl_addr),
    .wr_data (blur_tmpl_wr_data),
    .rd_data (tmpl_rd_data_a)
  );

  aln_sram #(.WIDTH(128)) u_tmpl_b (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .scan_en (scan_en),
    .rd_en   (feed_tmpl_rd_en_b),
    .wr_en   (blur_tmpl_wr_en & tmpl_wr_sel),
    .addr    (feed_tmpl_rd_en_b ? feed_tmpl_addr : blur_tmpl_addr),
    .wr_data (blur_tmpl_wr_data),
    .rd_data (tmpl_rd_data_b)
  );

  // IMAGE MEMORIES
  aln_sram #(.WIDTH(128)) u_img_even_a (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .scan_en (scan_en),
    .rd_en   (feed_image_rd_en_a),
    .wr_en   (writer_even_wr_en & ~image_wr_sel),
    .addr    (feed_image_rd_en_a ? feed_even_addr : writer_addr),
    .wr_data (writer_data),
    .rd_data (image_even_data_a)
  );

  aln_sram #(.WIDTH(128)) u_img_even_b (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .scan_en (scan_en),
    .rd_en   (feed_image_rd_en_b),
    .wr_en   (writer_even_wr_en & image_wr_sel),
    .addr    (feed_image_rd_en_b ? feed_even_addr : writer_addr),
    .wr_data (writer_data),
    .rd_data (image_even_data_b)
  );

  aln_sram #(.WIDTH(128)) u_img_odd_a (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .scan_en (scan_en),
    .rd_en   (feed_image_rd_en_a),
    .wr_en   (writer_odd_wr_en & ~image_wr_sel),
    .addr    (feed_image_rd_en_a ? feed_odd_addr : writer_addr),
    .wr_data (writer_data),
    .rd_data (image_odd_data_a)
  );

  aln_sram #(.WIDTH(128)) u_img_odd_b (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .scan_en (scan_en),
    .rd_en   (feed_image_rd_en_b),
    .wr_en   (writer_odd_wr_en & image_wr_sel),
    .addr    (feed_image_rd_en_b ? feed_odd_addr : writer_addr),
    .wr_data (writer_data),
    .rd_data (image_odd_data_b)
  );

  // BROADCAST AND RESET LANES
  // Each tile gets the broadcast and the core reset through the same two registers: the
  // first beside the feeder, the second at the hub or channel edge that faces its pins.
  logic [TILES-1:0]                lane_rst_n;
  logic [TILES-1:0]                tile_rst_n;
  logic [TILES-1:0]                tile_enable;
  logic [TILES-1:0]                tile_compute;
  logic [TILES-1:0]                tile_first;
  logic [TILES-1:0]                tile_last;
  logic [TILES-1:0][TMPL_W-1:0]    tile_operand;
  logic [TILES-1:0][15:0]          tile_pixel;

  for (genvar t = 0; t < TILES; t++) begin : g_lane
    logic              mid_enable;
    logic              mid_compute;
    logic              mid_first;
    logic              mid_last;
    logic [TMPL_W-1:0] mid_operand;
    logic [15:0]       mid_pixel;

    always_ff @(posedge core_clk) begin
      lane_rst_n[t] <= core_rst_sync;
      tile_rst_n[t] <= lane_rst_n[t];
    end

    aln_broadcast_stage u_bc0 (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_sync),
      .scan_en     (scan_en),
      .enable_in   (feed_enable[t]),
      .compute_in  (feed_compute),
      .first_in    (feed_first),
      .last_in     (feed_last),
      .operand_in  (feed_operand),
      .pixel_in    (feed_pixel[16*t +: 16]),
      .enable_out  (mid_enable),
      .compute_out (mid_compute),
      .first_out   (mid_first),
      .last_out    (mid_last),
      .operand_out (mid_operand),
      .pixel_out   (mid_pixel)
    );

    aln_broadcast_stage u_bc1 (
      .core_clk    (core_clk),
      .core_rst_n  (lane_rst_n[t]),
      .scan_en     (scan_en),
      .enable_in   (mid_enable),
      .compute_in  (mid_compute),
      .first_in    (mid_first),
      .last_in     (mid_last),
      .operand_in  (mid_operand),
      .pixel_in    (mid_pixel),
      .enable_out  (tile_enable[t]),
      .compute_out (tile_compute[t]),
      .first_out   (tile_first[t]),
      .last_out    (tile_last[t]),
      .operand_out (tile_operand[t]),
      .pixel_out   (tile_pixel[t])
    );
  end

  // TILES
  logic [TILES-1:0]              sc_shift;
  logic [TILES-1:0][SCORE_W-1:0] sc_score;

  aln_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .bc_enable  (tile_enable[0]),
    .bc_compute (tile_compute[0]),
    .bc_first   (tile_first[0]),
    .bc_last    (tile_last[0]),
    .bc_operand (tile_operand[0]),
    .bc_pixel   (tile_pixel[0]),
    .sc_shift   (sc_shift[0]),
    .sc_score   (sc_score[0])
  );

  aln_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .bc_enable  (tile_enable[1]),
    .bc_compute (tile_compute[1]),
    .bc_first   (tile_first[1]),
    .bc_last    (tile_last[1]),
    .bc_operand (tile_operand[1]),
    .bc_pixel   (tile_pixel[1]),
    .sc_shift   (sc_shift[1]),
    .sc_score   (sc_score[1])
  );

  aln_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .bc_enable  (tile_enable[2]),
    .bc_compute (tile_compute[2]),
    .bc_first   (tile_first[2]),
    .bc_last    (tile_last[2]),
    .bc_operand (tile_operand[2]),
    .bc_pixel   (tile_pixel[2]),
    .sc_shift   (sc_shift[2]),
    .sc_score   (sc_score[2])
  );

  aln_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .bc_enable  (tile_enable[3]),
    .bc_compute (tile_compute[3]),
    .bc_first   (tile_first[3]),
    .bc_last    (tile_last[3]),
    .bc_operand (tile_operand[3]),
    .bc_pixel   (tile_pixel[3]),
    .sc_shift   (sc_shift[3]),
    .sc_score   (sc_score[3])
  );

  aln_tile u_tile4 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .bc_enable  (tile_enable[4]),
    .bc_compute (tile_compute[4]),
    .bc_first   (tile_first[4]),
    .bc_last    (tile_last[4]),
    .bc_operand (tile_operand[4]),
    .bc_pixel   (tile_pixel[4]),
    .sc_shift   (sc_shift[4]),
    .sc_score   (sc_score[4])
  );

  aln_tile u_tile5 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .bc_enable  (tile_enable[5]),
    .bc_compute (tile_compute[5]),
    .bc_first   (tile_first[5]),
    .bc_last    (tile_last[5]),
    .bc_operand (tile_operand[5]),
    .bc_pixel   (tile_pixel[5]),
    .sc_shift   (sc_shift[5]),
    .sc_score   (sc_score[5])
  );

  aln_tile u_tile6 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .bc_enable  (tile_enable[6]),
    .bc_compute (tile_compute[6]),
    .bc_first   (tile_first[6]),
    .bc_last    (tile_last[6]),
    .bc_operand (tile_operand[6]),
    .bc_pixel   (tile_pixel[6]),
    .sc_shift   (sc_shift[6]),
    .sc_score   (sc_score[6])
  );

  aln_tile u_tile7 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .bc_enable  (tile_enable[7]),
    .bc_compute (tile_compute[7]),
    .bc_first   (tile_first[7]),
    .bc_last    (tile_last[7]),
    .bc_operand (tile_operand[7]),
    .bc_pixel   (tile_pixel[7]),
    .sc_shift   (sc_shift[7]),
    .sc_score   (sc_score[7])
  );
  // UNLOAD AND PEAK FIT
  logic        score_rd_en;
  logic        score_wr_en;
  logic [7:0]  score_addr;
  logic [31:0] score_wr_data;
  logic [31:0] score_rd_data;

  aln_unload u_unload (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync),
    .scan_en       (scan_en),
    .clip_done     (clip_done),
    .clip_enable   (clip_enable),
    .unload_ready  (unload_ready),
    .sc_shift      (sc_shift),
    .sc_score      (sc_score),
    .score_rd_en   (score_rd_en),
    .score_wr_en   (score_wr_en),
    .score_addr    (score_addr),
    .score_wr_data (score_wr_data),
    .score_rd_data (score_rd_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

  aln_sram #(.WIDTH(32)) u_score (
    .clk     (core_clk),
    .rst_n   (core_rst_sync),
    .scan_en (scan_en),
    .rd_en   (score_rd_en),
    .wr_en   (score_wr_en),
    .addr    (score_addr),
    .wr_data (score_wr_data),
    .rd_data (score_rd_data)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

endmodule
