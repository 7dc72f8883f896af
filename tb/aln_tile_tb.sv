// Self-checking tile testbench: plays a generated cycle file into the tile and compares sc_score in every cycle.
module aln_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aln_pkg::*;

  // CASE FILE
  localparam int HEADER = 4;
  localparam int MAX_CYCLES = 65536;
  localparam int KNOWN_BIT = 62;

  // DUT PORTS
  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic [1:0]           scan_in = '0;
  logic [1:0]           scan_out;
  logic                 bc_enable = 1'b0;
  logic                 bc_compute = 1'b0;
  logic                 bc_first = 1'b0;
  logic                 bc_last = 1'b0;
  logic [TMPL_W-1:0]    bc_operand = '0;
  logic [15:0]          bc_pixel = '0;
  logic                 sc_shift = 1'b0;
  logic [SCORE_W-1:0]   sc_score;

  aln_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bc_enable  (bc_enable),
    .bc_compute (bc_compute),
    .bc_first   (bc_first),
    .bc_last    (bc_last),
    .bc_operand (bc_operand),
    .bc_pixel   (bc_pixel),
    .sc_shift   (sc_shift),
    .sc_score   (sc_score)
  );

  // RUN SETTINGS
  string test = "";
  real   period_ns = 0.943;
  logic [63:0] words [0:HEADER+MAX_CYCLES-1];
  int    cycles = 0;

  // CLOCK
  initial begin : core_clock
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // FAILURE
  int cycle = 0;
  bit failed = 1'b0;

  function automatic void fail(string message);
    failed = 1'b1;
    $display("BENCH FAIL %s: %s at cycle %0d", test, message, cycle);
    $finish;
  endfunction

  // WATCHDOG
  initial begin : watchdog
    wait (cycles > 0);
    #(real'(cycles + 1000) * period_ns);
    fail("watchdog");
  end

  // PINS
  task automatic drive(logic [30:0] pins);
    core_rst_n = pins[0];
    bc_enable = pins[1];
    bc_compute = pins[2];
    bc_first = pins[3];
    bc_last = pins[4];
    bc_operand = pins[13:5];
    bc_pixel = pins[29:14];
    sc_shift = pins[30];
  endtask

  task automatic check_score(logic [63:0] word, string when);
    if (word[KNOWN_BIT] && sc_score !== word[32 +: SCORE_W])
      fail($sformatf("sc_score %0d %s in the cycle, expected %0d", $signed(sc_score), when,
                     $signed(word[32 +: SCORE_W])));
  endtask

  initial begin : main
    string path;
    int checked;
    int power_from;
    int power_to;
    longint power_from_ns;
    longint power_to_ns;
    logic [63:0] word;

    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    path = {"tests/cases/tile_", test, "/cycles.hex"};
    $readmemh(path, words);
    if ($isunknown(words[0]) || words[0] == 0 || words[0] > MAX_CYCLES)
      fail({"no cycle count in ", path});
    cycles = int'(words[0]);
    power_from = int'(words[1]);
    power_to = int'(words[2]);
    checked = 0;

    // The score is compared early and late in each cycle, so that a register clocked on the wrong edge shows.
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      word = words[HEADER + cycle];
      check_score(word, "early");
      if (cycle == power_from)
        power_from_ns = longint'($realtime);
      if (cycle == power_to)
        power_to_ns = longint'($realtime);
      drive(word[30:0]);
      #(period_ns / 2.0);
      check_score(word, "late");
      if (word[KNOWN_BIT])
        checked++;
    end

    $display("%s: sc_score checked in %0d of %0d cycles", test, checked, cycles);
    $display("FIGURE cycles %0d", cycles);
    if (power_to > power_from) begin
      $display("FIGURE power_from_ns %0d", power_from_ns);
      $display("FIGURE power_to_ns %0d", power_to_ns);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
