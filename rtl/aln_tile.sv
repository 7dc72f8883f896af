// Correlation tile: two vertical by LAGS_H horizontal lags of multiply-accumulate with shadow read-out.
module aln_tile
  import aln_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,    // synchronized core reset
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]           scan_in,       // stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]           scan_out,      // stitched in layout
  // BROADCAST
  input  logic                 bc_enable,     // slot of a clip computed here, one cycle ahead of the data
  input  logic                 bc_compute,    // compute slot, otherwise fill, one cycle ahead
  input  logic                 bc_first,      // first compute slot of the clip, one cycle ahead
  input  logic                 bc_last,       // last compute slot of the clip, one cycle ahead
  input  logic [TMPL_W-1:0]    bc_operand,    // template operand T'(x, y), signed
  input  logic [15:0]          bc_pixel,      // image column x', row y + 2t in 7:0, row y + 2t + 1 in 15:8
  // SCORE READ-OUT
  input  logic                 sc_shift,      // advance the shadow chain
  output logic [SCORE_W-1:0]   sc_score       // head of the shadow chain
);

  localparam int H = LAGS_H;
  localparam int CHAIN = LAGS_V * H;

  logic tile_clk;
  logic tile_active;

  // EDGE CONTROLS
  logic enable_edge;
  logic compute_edge;
  logic first_edge;
  logic last_edge;
  logic shift_request;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_edge <= 1'b0;
      compute_edge <= 1'b0;
      first_edge <= 1'b0;
      last_edge <= 1'b0;
      shift_request <= 1'b0;
    end else begin
      enable_edge <= bc_enable;
      compute_edge <= bc_compute;
      first_edge <= bc_first;
      last_edge <= bc_last;
      shift_request <= sc_shift;
    end
  end

  // STAGE CONTROLS
  // Each flag enables the gate of the register group that loads at the end of its cycle.
  logic shift_load;
  logic operand_load;
  logic operand_first;
  logic operand_last;
  logic product_load;
  logic product_first;
  logic product_last;
  logic accumulate_load;
  logic accumulate_first;
  logic accumulate_last;
  logic capture;
  logic shadow_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shift_load <= 1'b0;
      operand_load <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product_load <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      accumulate_load <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_last <= 1'b0;
      capture <= 1'b0;
    end else begin
      shift_load <= enable_edge;
      operand_load <= enable_edge & compute_edge;
      operand_first <= enable_edge & compute_edge & first_edge;
      operand_last <= enable_edge & compute_edge & last_edge;
      product_load <= operand_load;
      product_first <= operand_first;
      product_last <= operand_last;
      accumulate_load <= product_load;
      accumulate_first <= product_first;
      accumulate_last <= product_last;
      capture <= accumulate_last;
    end
  end

  assign shadow_load = capture | shift_request;

  // TILE GATE
  assign tile_active = enable_edge | shift_load | product_load | accumulate_load | shadow_load;

  aln_clock_gate u_tile_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (tile_active),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // EDGE DATA
  logic edge_pixel_clk;
  logic edge_operand_clk;
  logic [15:0]       pixel_edge;
  logic [TMPL_W-1:0] operand_edge;

  aln_clock_gate u_edge_pixel_gate (
    .clk         (tile_clk),
    .rst_n       (core_rst_n),
    .enable      (enable_edge),
    .test_enable (scan_en),
    .gated_clk   (edge_pixel_clk)
  );

  always_ff @(posedge edge_pixel_clk) begin
    pixel_edge <= bc_pixel;
  end

  aln_clock_gate u_edge_operand_gate (
    .clk         (tile_clk),
    .rst_n       (core_rst_n),
    .enable      (enable_edge & compute_edge),
    .test_enable (scan_en),
    .gated_clk   (edge_operand_clk)
  );

  always_ff @(posedge edge_operand_clk) begin
    operand_edge <= bc_operand;
  end

  // LAG ARRAY
  // Stage 0 of a row's shift register holds the newest column. In the compute slot of T'(x, y) the register
  // holds columns x + H - 1 down to x, so lag dx takes stage H - 1 - dx before the shift.
  logic [CHAIN:0][SCORE_W-1:0] chain;

  assign chain[CHAIN] = '0;

  for (genvar row = 0; row < LAGS_V; row++) begin : g_row
    logic row_clk;
    logic [H-1:0][PIXEL_W-1:0] image_shift;

    aln_clock_gate u_shift_gate (
      .clk         (tile_clk),
      .rst_n       (core_rst_n),
      .enable      (shift_load),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      image_shift <= {image_shift[H-2:0], pixel_edge[row*PIXEL_W +: PIXEL_W]};
    end

    for (genvar dx = 0; dx < H; dx++) begin : g_lag
      aln_lag u_lag (
        .clk              (tile_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .operand_load     (operand_load),
        .product_load     (product_load),
        .accumulate       (accumulate_load),
        .accumulate_first (accumulate_first),
        .shadow_load      (shadow_load),
        .shadow_capture   (capture),
        .template_in      (operand_edge),
        .pixel_in         (image_shift[H-1-dx]),
        .shadow_in        (chain[row*H+dx+1]),
        .shadow_out       (chain[row*H+dx])
      );
    end
  end

  // SCORE READ-OUT
  assign sc_score = chain[0];

  // SCAN
  assign scan_out = '0;

endmodule
