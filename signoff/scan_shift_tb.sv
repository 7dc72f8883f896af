// Scan shift bench: a lone tile and the top with its tiles, scan_en held high, a known stream into every chain.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aln_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] tile_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] tile_out;
  logic [SCAN_CHAINS-1:0]      top_in = '0;
  logic [SCAN_CHAINS-1:0]      top_out;

  // Both clocks of the top come from one shift clock.
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // LEVELS
  aln_tile tile (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .scan_en    (1'b1),
    .scan_in    (tile_in),
    .scan_out   (tile_out),
    .bc_enable  (1'b0),
    .bc_compute (1'b0),
    .bc_first   (1'b0),
    .bc_last    (1'b0),
    .bc_operand ({TMPL_W{1'b0}}),
    .bc_pixel   (16'h0000),
    .sc_shift   (1'b0),
    .sc_score   ()
  );

  aln_top top (
    .core_clk   (clk),
    .ring_clk   (clk),
    .core_rst_n (rst_n),
    .ring_rst_n (rst_n),
    .rect_valid (1'b0),
    .rect_data  (64'h0),
    .rect_ready (),
    .img_valid  (1'b0),
    .img_data   (128'h0),
    .img_last   (1'b0),
    .img_ready  (),
    .res_valid  (),
    .res_data   (),
    .res_ready  (1'b0),
    .cfg_in     (1'b0),
    .cfg_load   (1'b0),
    .cfg_out    (),
    .scan_en    (1'b1),
    .scan_in    (top_in),
    .scan_out   (top_out)
  );

  // SHIFT
  // Every chain gets its own LFSR stream. Inputs change on the falling edge, where
  // the outputs of the rising edge before are printed, one line a cycle.
  int cycles = 0;
  logic [31:0] tile_lfsr [TILE_SCAN_CHAINS];
  logic [31:0] top_lfsr [SCAN_CHAINS];

  function automatic logic [31:0] step(logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'hA300_0000 : 32'h0);
  endfunction

  initial begin : shift
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SHIFT FAIL no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < TILE_SCAN_CHAINS; chain++)
      tile_lfsr[chain] = 32'h1234_5677 + 32'h9E37_79B9 * chain;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      top_lfsr[chain] = 32'h0BAD_F00D + 32'h7F4A_7C15 * chain;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < TILE_SCAN_CHAINS; chain++) begin
        tile_in[chain] = tile_lfsr[chain][0];
        tile_lfsr[chain] = step(tile_lfsr[chain]);
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        top_in[chain] = top_lfsr[chain][0];
        top_lfsr[chain] = step(top_lfsr[chain]);
      end
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      @(posedge clk);
      @(negedge clk);
      $display("SHIFT %0d %b %b %b %b", cycle, tile_in, tile_out, top_in, top_out);
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
