// Four-state reset watch: runs the testbench and checks the control outputs once each reset has been released.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Edges allowed after a release for the reset synchronizers.
  localparam int SETTLE_EDGES = 4;
  localparam int REPORTED = 10;

  aln_tb bench ();

  // CORE DOMAIN
  bit core_seen = 1'b0;
  int core_edges = 0;
  longint core_checked = 0;
  longint results = 0;
  int faults = 0;

  // On final netlists the tile chains end on datapath flops without a reset, so
  // scan_out, which func leaves unspecified, is counted there and not judged.
  bit scan_out_unspecified;
  longint scan_out_unknown = 0;

  initial
    scan_out_unspecified = $test$plusargs("scan_out_unspecified");

  function automatic void fault(string message);
    faults++;
    if (faults <= REPORTED)
      $display("RESET_X FAIL %s at %0t", message, $realtime);
  endfunction

  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n !== 1'b1) begin
      core_seen = 1'b1;
      core_edges = 0;
    end else if (core_seen) begin
      if (core_edges >= SETTLE_EDGES) begin
        core_checked++;
        if ($isunknown({bench.rect_ready, bench.img_ready, bench.res_valid}))
          fault($sformatf("rect_ready %b img_ready %b res_valid %b", bench.rect_ready, bench.img_ready,
                          bench.res_valid));
        if ($isunknown(bench.scan_out)) begin
          if (scan_out_unspecified)
            scan_out_unknown++;
          else
            fault($sformatf("scan_out %b", bench.scan_out));
        end
        if (bench.res_valid === 1'b1) begin
          results++;
          if ($isunknown(bench.res_data))
            fault($sformatf("res_data %h with res_valid high", bench.res_data));
        end
      end
      core_edges++;
    end
  end

  // RING DOMAIN
  bit ring_seen = 1'b0;
  int ring_edges = 0;
  longint ring_checked = 0;

  always @(posedge bench.ring_clk) begin
    if (bench.ring_rst_n !== 1'b1) begin
      ring_seen = 1'b1;
      ring_edges = 0;
    end else if (ring_seen) begin
      if (ring_edges >= SETTLE_EDGES) begin
        ring_checked++;
        if ($isunknown(bench.cfg_out))
          fault($sformatf("cfg_out %b", bench.cfg_out));
      end
      ring_edges++;
    end
  end

  final begin
    if (scan_out_unspecified)
      $display("RESET_X scan_out unknown on %0d core edges, not judged", scan_out_unknown);
    $display("RESET_X %0d core edges, %0d ring edges, %0d edges with res_valid, %0d faults", core_checked,
             ring_checked, results, faults);
  end

endmodule
