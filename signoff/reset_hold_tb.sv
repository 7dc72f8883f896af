// Held core reset for the power check: traffic, then core_rst_n low for thousands of cycles with core_clk running.
module reset_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aln_pkg::*;

  `include "aln_bench_common.svh"

  // CASE FILES
  localparam string CASE = "tests/cases/workload/";
  localparam int CLIPS_BEFORE = 2;

  // TIMING
  localparam int RING_SETTLE_CYCLES = 4;
  localparam int TAIL_CYCLES = 200;

  // The window opens once the synchronized reset has reached the tiles through their two lane
  // registers and the first reset cycles have passed, and it closes well before the release.
  localparam int HOLD_CYCLES = 2100;
  localparam int WINDOW_FROM = 16;
  localparam int WINDOW_CYCLES = 2000;

  // SRAM PINS
  // The macros keep their RTL instance names in the final netlist.
  localparam int SRAMS = 9;
  localparam string SRAM_NAMES [SRAMS] = '{"u_cov_a", "u_cov_b", "u_tmpl_a", "u_tmpl_b", "u_img_even_a",
                                           "u_img_even_b", "u_img_odd_a", "u_img_odd_b", "u_score"};
  logic [SRAMS-1:0] sram_enable;
  logic [SRAMS-1:0] sram_write;

  assign sram_enable[0] = dut.\u_cov_a.g_wide.u_macro .ce_in;
  assign sram_enable[1] = dut.\u_cov_b.g_wide.u_macro .ce_in;
  assign sram_enable[2] = dut.\u_tmpl_a.g_wide.u_macro .ce_in;
  assign sram_enable[3] = dut.\u_tmpl_b.g_wide.u_macro .ce_in;
  assign sram_enable[4] = dut.\u_img_even_a.g_wide.u_macro .ce_in;
  assign sram_enable[5] = dut.\u_img_even_b.g_wide.u_macro .ce_in;
  assign sram_enable[6] = dut.\u_img_odd_a.g_wide.u_macro .ce_in;
  assign sram_enable[7] = dut.\u_img_odd_b.g_wide.u_macro .ce_in;
  assign sram_enable[8] = dut.\u_score.g_narrow.u_macro .ce_in;
  assign sram_write[0] = dut.\u_cov_a.g_wide.u_macro .we_in;
  assign sram_write[1] = dut.\u_cov_b.g_wide.u_macro .we_in;
  assign sram_write[2] = dut.\u_tmpl_a.g_wide.u_macro .we_in;
  assign sram_write[3] = dut.\u_tmpl_b.g_wide.u_macro .we_in;
  assign sram_write[4] = dut.\u_img_even_a.g_wide.u_macro .we_in;
  assign sram_write[5] = dut.\u_img_even_b.g_wide.u_macro .we_in;
  assign sram_write[6] = dut.\u_img_odd_a.g_wide.u_macro .we_in;
  assign sram_write[7] = dut.\u_img_odd_b.g_wide.u_macro .we_in;
  assign sram_write[8] = dut.\u_score.g_narrow.u_macro .we_in;

  // RUN STATE
  longint  cycle = 0;
  bit      failed = 1'b0;
  int      cycle_limit = 0;
  bit      ring_started = 1'b0;
  bit      reset_seen = 1'b0;
  bit      holding = 1'b0;           // the held reset, not the one at power-up
  int      hold_edges = 0;           // edges seen with core_rst_n low
  int      release_edges = CLEAR_CYCLES + 1;
  realtime window_from = 0.0;
  realtime window_to = 0.0;
  int      accesses [SRAMS];
  int      writes [SRAMS];

  function automatic void fail(string message);
    failed = 1'b1;
    $display("BENCH FAIL reset_hold: %s at cycle %0d", message, cycle);
    $finish;
  endfunction

  task automatic load_case();
    int clips;
    int windows;
    int results;
    int rect_count;
    $readmemh({CASE, "plan.hex"}, plan);
    clips = int'(plan[0]);
    windows = int'(plan[1]);
    results = int'(plan[3]);
    rect_count = int'(plan[4]);
    if ($isunknown(plan[0]) || clips > MAX_CLIPS || rect_count > MAX_RECTS)
      fail({"unreadable plan in ", CASE});
    if (clips <= CLIPS_BEFORE || windows <= CLIPS_BEFORE || results <= CLIPS_BEFORE)
      fail($sformatf("%0d clips, %0d windows and %0d results in %s, %0d needed", clips, windows, results, CASE,
                     CLIPS_BEFORE + 1));
    for (int clip = 0; clip <= CLIPS_BEFORE; clip++)
      if (plan[PLAN_ACTION + clip] != 0)
        fail($sformatf("clip %0d of %s needs a ring action", clip, CASE));
    $readmemh({CASE, "rects.hex"}, rect_words, 0, rect_count - 1);
    $readmemh({CASE, "image.hex"}, image_beats, 0, windows * BEATS - 1);
    $readmemh({CASE, "expect.hex"}, expected, 0, results - 1);
    if ($isunknown(rect_words[rect_count - 1]) || $isunknown(image_beats[windows * BEATS - 1])
        || $isunknown(expected[results - 1]))
      fail({"short case files in ", CASE});
  endtask

  // STREAMS
  // Every port is sampled before the edge and driven after it, as in the top's own testbench.
  int  rect_next = 0;
  int  rect_stop = 0;
  bit  rect_offer = 1'b0;
  int  image_next = 0;
  int  image_stop = 0;
  bit  image_offer = 1'b0;
  int  result_next = 0;
  int  result_limit = 0;

  function automatic void stream_step();
    if (!core_rst_n) begin
      rect_offer = 1'b0;
      image_offer = 1'b0;
    end else begin
      if (rect_offer && rect_ready === 1'b1) begin
        rect_next++;
        rect_offer = 1'b0;
      end
      if (image_offer && img_ready === 1'b1) begin
        image_next++;
        image_offer = 1'b0;
      end
      rect_offer = rect_next < rect_stop;
      image_offer = image_next < image_stop;

      if (res_valid === 1'b1) begin
        if (result_next >= result_limit)
          fail($sformatf("extra result %h", res_data));
        else if (res_data !== expected[result_next])
          fail($sformatf("result %0d: expected %h, got %h", result_next, expected[result_next], res_data));
        result_next++;
      end
    end

    rect_valid <= rect_offer;
    rect_data <= rect_words[rect_next];
    img_valid <= image_offer;
    img_data <= image_beats[image_next];
    img_last <= (image_next % BEATS) == BEATS - 1;
  endfunction

  // PORT CHECKS
  // An output may still be high on the first edge of a reset, because it is read before the edge.
  function automatic void port_checks();
    if (reset_seen && core_rst_n && $isunknown({rect_ready, img_ready, res_valid}))
      fail($sformatf("unknown handshake output: rect_ready %b img_ready %b res_valid %b", rect_ready, img_ready,
                     res_valid));
    if (!core_rst_n && hold_edges >= 1 && (rect_ready !== 1'b0 || img_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("rect_ready %b img_ready %b res_valid %b in core reset", rect_ready, img_ready, res_valid));
    if (core_rst_n && release_edges <= CLEAR_CYCLES && rect_ready !== 1'b0)
      fail($sformatf("rect_ready high %0d cycles after core reset, before the coverage clear ends",
                     release_edges));
    if (ring_started && $isunknown(cfg_out))
      fail("unknown cfg_out");
  endfunction

  // SRAM ACCESSES IN THE WINDOW
  function automatic void count_accesses();
    if (!holding)
      return;
    if (hold_edges == WINDOW_FROM)
      window_from = $realtime;
    if (hold_edges == WINDOW_FROM + WINDOW_CYCLES)
      window_to = $realtime;
    if (hold_edges < WINDOW_FROM || hold_edges >= WINDOW_FROM + WINDOW_CYCLES)
      return;
    for (int sram = 0; sram < SRAMS; sram++) begin
      if ($isunknown(sram_enable[sram]) || (sram_enable[sram] && $isunknown(sram_write[sram])))
        fail($sformatf("unknown enable or write on %s in core reset", SRAM_NAMES[sram]));
      accesses[sram] += sram_enable[sram];
      writes[sram] += sram_enable[sram] & sram_write[sram];
    end
  endfunction

  always @(posedge core_clk) begin
    port_checks();
    stream_step();

    cycle++;
    if (!core_rst_n) begin
      hold_edges++;
      release_edges = 0;
      reset_seen = 1'b1;
    end else begin
      hold_edges = 0;
      if (release_edges <= CLEAR_CYCLES)
        release_edges++;
    end
    count_accesses();
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (cycle_limit > 0 && cycle > longint'(cycle_limit))
      fail($sformatf("watchdog: %0d of %0d results, rectangle %0d of %0d, beat %0d of %0d", result_next,
                     result_limit, rect_next, rect_stop, image_next, image_stop));
  end

  // MAIN
  initial begin : main
    res_ready = 1'b1;
    foreach (accesses[sram]) begin
      accesses[sram] = 0;
      writes[sram] = 0;
    end
    load_case();
    cycle_limit = 20000 + (CLIPS_BEFORE + 1) * 9000 + HOLD_CYCLES;

    // Both pins fall before the first clock edge, so that the synchronizers see an edge.
    #(0.1);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_RING_CYCLES + RING_SETTLE_CYCLES) @(negedge ring_clk);
    ring_started = 1'b1;
    repeat (10) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;

    // TRAFFIC
    // The reset falls half a clip period after the first result, while the next clip is in the tiles.
    rect_stop = clip_start(CLIPS_BEFORE);
    image_stop = CLIPS_BEFORE * BEATS;
    result_limit = CLIPS_BEFORE;
    while (result_next < 1)
      @(posedge core_clk);
    $display("reset_hold: result 0 at cycle %0d", cycle);
    repeat (CLIP_PERIOD / 2) @(posedge core_clk);

    // HELD RESET
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    holding = 1'b1;
    $display("reset_hold: core reset from cycle %0d after %0d results, rectangle %0d, beat %0d", cycle,
             result_next, rect_next, image_next);
    rect_next = 0;
    rect_stop = 0;
    image_next = 0;
    image_stop = 0;
    result_next = 0;
    result_limit = 0;
    repeat (HOLD_CYCLES) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    holding = 1'b0;

    // The first clip again after the release, with its result from a fresh sequence number.
    rect_stop = clip_start(1);
    image_stop = BEATS;
    result_limit = 1;
    while (result_next < 1)
      @(posedge core_clk);
    $display("reset_hold: result 0 again at cycle %0d", cycle);
    repeat (TAIL_CYCLES) @(posedge core_clk);

    if (window_to <= window_from)
      fail("no power window");
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("FIGURE sram_accesses_%s %0d", SRAM_NAMES[sram], accesses[sram]);
      $display("FIGURE sram_writes_%s %0d", SRAM_NAMES[sram], writes[sram]);
    end
    $display("FIGURE power_cycles %0d", WINDOW_CYCLES);
    $display("FIGURE power_from_ns %0d", longint'(window_from));
    $display("FIGURE power_to_ns %0d", longint'(window_to));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
