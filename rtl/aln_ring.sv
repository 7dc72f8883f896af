// Configuration ring on the ring clock: shift register, holding register and update toggle.
module aln_ring
  import aln_pkg::*;
(
  input  logic      ring_clk,
  input  logic      ring_rst_n,      // synchronized ring reset
  input  logic      scan_en,
  input  logic      cfg_in,
  input  logic      cfg_load,
  output logic      cfg_out,
  output ring_cfg_t holding,         // read by the core only after the toggle has crossed
  output logic      update_toggle
);

  // SHIFT REGISTER
  // Bit 0 leaves first, so a chain of aligners is loaded with the farthest one's word first.
  ring_cfg_t shift;
  logic      shift_clk;

  aln_clock_gate u_shift_gate (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .enable      (~cfg_load),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!ring_rst_n)
      shift <= RING_DEFAULT;
    else
      shift <= {cfg_in, shift[RING_W-1:1]};
  end

  assign cfg_out = shift[0];

  // HOLDING REGISTER
  logic holding_clk;

  aln_clock_gate u_holding_gate (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (!ring_rst_n)
      holding <= RING_DEFAULT;
    else
      holding <= shift;
  end

  // UPDATE TOGGLE
  // The toggle flips once on the first clock after reset, also when cfg_load is high on
  // that clock, so the core takes the defaults exactly once.
  logic first_clock;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      first_clock <= 1'b1;
      update_toggle <= 1'b0;
    end else begin
      first_clock <= 1'b0;
      if (cfg_load | first_clock)
        update_toggle <= ~update_toggle;
    end
  end

endmodule
