// One per-tile register stage of the broadcast from the feeder to a tile.
module aln_broadcast_stage
  import aln_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              enable_in,     // slot of a clip with this tile enabled, one cycle ahead of the data
  input  logic              compute_in,
  input  logic              first_in,
  input  logic              last_in,
  input  logic [TMPL_W-1:0] operand_in,
  input  logic [15:0]       pixel_in,      // rows 2t (7:0) and 2t + 1 (15:8)
  output logic              enable_out,
  output logic              compute_out,   // qualified by enable
  output logic              first_out,     // qualified by enable
  output logic              last_out,      // qualified by enable
  output logic [TMPL_W-1:0] operand_out,
  output logic [15:0]       pixel_out
);

  logic pixel_clk;
  logic operand_clk;

  // CONTROLS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_out <= 1'b0;
      compute_out <= 1'b0;
      first_out <= 1'b0;
      last_out <= 1'b0;
    end else begin
      enable_out <= enable_in;
      compute_out <= enable_in & compute_in;
      first_out <= enable_in & first_in;
      last_out <= enable_in & last_in;
    end
  end

  // DATA
  aln_clock_gate u_pixel_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (enable_out),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_out <= pixel_in;
  end

  aln_clock_gate u_operand_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (compute_out),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_out <= operand_in;
  end

endmodule
