// One lag of a tile: operands, 9x8 multiplier, product, accumulator and shadow.
module aln_lag
  import aln_pkg::*;
(
  input  logic               clk,               // tile clock
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               operand_load,
  input  logic               product_load,
  input  logic               accumulate,
  input  logic               accumulate_first,  // load the product instead of adding it
  input  logic               shadow_load,
  input  logic               shadow_capture,    // take the accumulator, else shadow_in
  input  logic [TMPL_W-1:0]  template_in,
  input  logic [PIXEL_W-1:0] pixel_in,
  input  logic [SCORE_W-1:0] shadow_in,
  output logic [SCORE_W-1:0] shadow_out
);

  localparam int PRODUCT_W = TMPL_W + PIXEL_W;

  logic operand_clk;
  logic product_clk;
  logic accumulator_clk;
  logic shadow_clk;

  logic [TMPL_W-1:0]           template_operand;
  logic [PIXEL_W-1:0]          pixel_operand;
  logic signed [PRODUCT_W-1:0] template_wide;
  logic signed [PRODUCT_W-1:0] pixel_wide;
  logic [PRODUCT_W-1:0]        product;
  logic [SCORE_W-1:0]          product_extended;
  logic [SCORE_W-1:0]          accumulator;

  // OPERANDS
  aln_clock_gate u_operand_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    template_operand <= template_in;
    pixel_operand <= pixel_in;
  end

  // PRODUCT
  assign template_wide = {{PIXEL_W{template_operand[TMPL_W-1]}}, template_operand};
  assign pixel_wide = {{TMPL_W{1'b0}}, pixel_operand};

  aln_clock_gate u_product_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= template_wide * pixel_wide;
  end

  // ACCUMULATOR
  assign product_extended = {{(SCORE_W - PRODUCT_W){product[PRODUCT_W-1]}}, product};

  aln_clock_gate u_accumulator_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (accumulate_first)
      accumulator <= product_extended;
    else
      accumulator <= accumulator + product_extended;
  end

  // SHADOW
  aln_clock_gate u_shadow_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shadow_capture)
      shadow_out <= accumulator;
    else
      shadow_out <= shadow_in;
  end

endmodule
