// Core-side configuration: takes the ring's holding register after its update toggle has crossed.
module aln_config
  import aln_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,           // synchronized core reset
  input  logic      scan_en,
  input  ring_cfg_t holding,         // ring clock domain, stable while the toggle crosses
  input  logic      update_toggle,   // ring clock domain
  output ring_cfg_t pending          // taken by the rasterizer at the start of each clip
);

  // TOGGLE CROSSING
  logic toggle_sync;
  logic toggle_seen;
  logic after_reset;
  logic update;

  aln_sync u_toggle_sync (
    .clk      (clk),
    .async_in (update_toggle),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge clk)
    toggle_seen <= toggle_sync;

  // The copy on the first clock after reset comes from a flag that reset sets, not
  // from the toggle, so a toggle change on the last reset edge cannot cancel it.
  always_ff @(posedge clk)
    after_reset <= ~rst_n;

  assign update = (toggle_sync ^ toggle_seen) | after_reset;

  // PENDING CONFIGURATION
  logic pending_clk;

  aln_clock_gate u_pending_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n)
      pending <= RING_DEFAULT;
    else
      pending <= holding;
  end

endmodule
