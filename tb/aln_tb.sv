// Self-checking top-level testbench: drives the three streams and the ring, and compares every result.
module aln_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aln_pkg::*;

  // CASE FILES
  localparam int MAX_CLIPS = 32;
  localparam int MAX_RECTS = 4096;
  localparam int BEATS = 400;
  localparam int MAX_BEATS = MAX_CLIPS * BEATS;
  localparam int MAX_CONFIGS = 16;
  localparam int PLAN_WORDS = 80;
  localparam int PLAN_CLIP_START = 16;
  localparam int PLAN_ACTION = 48;

  // ACTIONS BEFORE A CLIP
  localparam int LOAD = 1;
  localparam int RING_RESET = 2;
  localparam int RING_RESET_LOAD = 3;
  localparam int RING_RESET_SHIFT = 4;

  // TIMING
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.71;
  localparam int CLIP_PERIOD = CLIP_PX * (CLIP_PX + LAGS_H) + 40;
  localparam int CLEAR_CYCLES = 256;
  localparam int TAIL_CYCLES = 1000;
  localparam int IDLE_CYCLES = 6000;
  localparam int SETTLE_RING_CYCLES = 5;
  localparam int RESET_RING_CYCLES = 3;
  localparam int RESET_CORE_CYCLES = 12;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         rect_valid = 1'b0;
  logic [63:0]  rect_data = '0;
  logic         rect_ready;
  logic         img_valid = 1'b0;
  logic [127:0] img_data = '0;
  logic         img_last = 1'b0;
  logic         img_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;
  logic         cfg_in = 1'b0;
  logic         cfg_load = 1'b0;
  logic         cfg_out;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  aln_top dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .rect_valid (rect_valid),
    .rect_data  (rect_data),
    .rect_ready (rect_ready),
    .img_valid  (img_valid),
    .img_data   (img_data),
    .img_last   (img_last),
    .img_ready  (img_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .cfg_in     (cfg_in),
    .cfg_load   (cfg_load),
    .cfg_out    (cfg_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test = "";
  real   period_ns = 0.943;

  // CASE DATA
  logic [31:0]  plan [0:PLAN_WORDS-1];
  logic [63:0]  rect_words [0:MAX_RECTS-1];
  logic [127:0] image_beats [0:MAX_BEATS-1];
  logic [55:0]  config_words [0:MAX_CONFIGS-1];
  logic [63:0]  expected [0:MAX_CLIPS-1];
  int clips = 0;
  int windows = 0;
  int results = 0;
  int rect_count = 0;
  int rect_stall = 0;
  int image_stall = 0;
  int result_stall = 0;

  // CLOCKS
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

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // FAILURE
  longint cycle = 0;
  bit     failed = 1'b0;

  function automatic void fail(string message);
    failed = 1'b1;
    $display("BENCH FAIL %s: %s at cycle %0d", test, message, cycle);
    $finish;
  endfunction

  function automatic string fields(logic [63:0] word);
    return $sformatf("score %0d lag (%0d,%0d) q (%0d,%0d) edges %0d%0d seq %0d",
                     $signed(word[29:0]), word[33:30], word[37:34], $signed(word[46:38]),
                     $signed(word[55:47]), word[56], word[57], word[63:58]);
  endfunction

  // STREAM STATE
  int  reset_edges = 0;                // edges seen with core_rst_n low
  int  release_edges = CLEAR_CYCLES + 1;
  bit  reset_seen = 1'b0;

  int  rect_next = 0;                  // next rectangle word to offer
  int  rect_stop = 0;                  // words from here on are held back
  int  rect_restart = -1;
  int  clip_next = 0;                  // clip of the next rectangle
  bit  rect_offer = 1'b0;
  int  action_request = -1;
  int  action_done = -1;
  bit  ring_started = 1'b0;            // the initial ring reset is over

  int  image_next = 0;
  int  image_stop = 0;
  int  image_restart = -1;
  bit  image_offer = 1'b0;

  int  result_next = 0;                // next expected result
  int  result_limit = 0;               // results beyond this are extra
  int  result_restart = -1;
  bit  result_hold = 1'b0;
  bit  result_waiting = 1'b0;          // offered and not taken at the last edge
  logic [63:0] result_offered = '0;
  longint result_cycle [0:MAX_CLIPS-1];
  realtime result_time [0:MAX_CLIPS-1];

  function automatic int clip_start(int clip);
    return int'(plan[PLAN_CLIP_START + clip]);
  endfunction

  function automatic int clip_action(int clip);
    return int'(plan[PLAN_ACTION + clip]);
  endfunction

  // PORT CHECKS
  // Outputs are read before the edge, so an output may still be high on the first edge of a reset.
  function automatic void port_checks();
    if (reset_seen && core_rst_n && $isunknown({rect_ready, img_ready, res_valid}))
      fail($sformatf("unknown handshake output: rect_ready %b img_ready %b res_valid %b",
                     rect_ready, img_ready, res_valid));
    if (!core_rst_n && reset_edges >= 1 && (rect_ready !== 1'b0 || img_ready !== 1'b0 || res_valid !== 1'b0))
      fail("ready or valid high in core reset");
    if (core_rst_n && release_edges <= CLEAR_CYCLES && rect_ready !== 1'b0)
      fail($sformatf("rect_ready high %0d cycles after core reset, before the coverage clear ends",
                     release_edges));
  endfunction

  // RECTANGLE SENDER
  function automatic void rect_step();
    if (rect_offer && rect_ready === 1'b1 && core_rst_n) begin
      if (rect_words[rect_next][63])
        clip_next++;
      rect_next++;
      rect_offer = 1'b0;
    end

    if (rect_restart >= 0) begin
      rect_next = clip_start(rect_restart);
      clip_next = rect_restart;
      rect_restart = -1;
      rect_offer = 1'b0;
    end

    // A clip's configuration is settled before its first rectangle is offered.
    if (!rect_offer && rect_next < rect_stop) begin
      if (clip_next < clips && rect_next == clip_start(clip_next) && clip_action(clip_next) != 0
          && action_done < clip_next) begin
        action_request = clip_next;
      end else if ($urandom_range(99) >= rect_stall) begin
        rect_offer = 1'b1;
      end
    end

    rect_valid <= rect_offer;
    rect_data <= rect_words[rect_next];
  endfunction

  // IMAGE SENDER
  function automatic void image_step();
    if (image_offer && img_ready === 1'b1 && core_rst_n) begin
      image_next++;
      image_offer = 1'b0;
    end

    if (image_restart >= 0) begin
      image_next = image_restart * BEATS;
      image_restart = -1;
      image_offer = 1'b0;
    end

    if (!image_offer && image_next < image_stop && $urandom_range(99) >= image_stall)
      image_offer = 1'b1;

    img_valid <= image_offer;
    img_data <= image_beats[image_next];
    img_last <= (image_next % BEATS) == BEATS - 1;
  endfunction

  // RESULT CHECKER
  function automatic void result_step();
    if (result_restart >= 0) begin
      result_next = result_restart;
      result_limit = results;
      result_restart = -1;
    end

    if (!core_rst_n) begin
      result_waiting = 1'b0;
    end else begin
      if (result_waiting && (res_valid !== 1'b1 || res_data !== result_offered))
        fail($sformatf("result %0d withdrawn or changed before it was taken", result_next));
      if (res_valid === 1'b1 && result_next >= result_limit)
        fail($sformatf("extra result %h (%s)", res_data, fields(res_data)));

      result_waiting = 1'b0;
      if (res_valid === 1'b1 && res_ready) begin
        if (res_data !== expected[result_next])
          fail($sformatf("result %0d: expected %h (%s), got %h (%s)", result_next, expected[result_next],
                         fields(expected[result_next]), res_data, fields(res_data)));
        result_cycle[result_next] = cycle;
        result_time[result_next] = $realtime;
        result_next++;
      end else if (res_valid === 1'b1) begin
        result_waiting = 1'b1;
        result_offered = res_data;
      end
    end

    res_ready <= !result_hold && $urandom_range(99) >= result_stall;
  endfunction

  // Every port is sampled and driven on the rising edge, as a registered neighbour would.
  always @(posedge core_clk) begin
    port_checks();
    rect_step();
    image_step();
    result_step();

    cycle++;
    if (!core_rst_n) begin
      reset_edges++;
      release_edges = 0;
      reset_seen = 1'b1;
    end else begin
      reset_edges = 0;
      if (release_edges <= CLEAR_CYCLES)
        release_edges++;
    end
  end

  // RING MODEL
  // The bench mirrors the ring's two-stage reset synchronizer, so it knows which ring edges shift.
  logic [1:0]         ring_sync = 2'b00;
  logic [RING_W-1:0]  ring_shift = '0;
  bit                 ring_known = 1'b0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_sync <= 2'b00;
    else
      ring_sync <= {ring_sync[0], 1'b1};
  end

  always @(posedge ring_clk) begin
    if (ring_known && cfg_out !== ring_shift[0])
      fail($sformatf("cfg_out %b, expected %b", cfg_out, ring_shift[0]));
    if (!ring_sync[1]) begin
      ring_shift = RING_DEFAULT;
      ring_known = 1'b1;
    end else if (!cfg_load) begin
      ring_shift = {cfg_in, ring_shift[RING_W-1:1]};
    end
  end

  // RING DRIVER
  // The ring inputs change on falling ring edges, away from the rising edges that sample them.
  task automatic ring_shift_word(logic [RING_W-1:0] word);
    for (int index = 0; index < RING_W; index++) begin
      @(negedge ring_clk);
      cfg_in = word[index];
    end
  endtask

  task automatic ring_load();
    @(negedge ring_clk);
    cfg_in = 1'b0;
    cfg_load = 1'b1;
    @(negedge ring_clk);
    cfg_load = 1'b0;
  endtask

  // Released on a falling edge; e1, e2 and e3 below are the rising edges that follow.
  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic run_action(int action);
    int kind;
    int target;
    kind = action >> 8;
    target = action % 256;
    case (kind)
      LOAD: begin
        ring_shift_word(config_words[target]);
        ring_load();
      end
      RING_RESET: begin
        ring_reset_pulse();
      end
      RING_RESET_LOAD: begin
        // The synchronized ring reset ends on e2, so e3 is the first ring clock after it.
        ring_reset_pulse();
        repeat (2) @(negedge ring_clk);
        cfg_load = 1'b1;
        @(negedge ring_clk);
        cfg_load = 1'b0;
      end
      RING_RESET_SHIFT: begin
        // Two leading bits on e1 and e2 put the word in place whether those edges shift or not.
        ring_reset_pulse();
        cfg_in = 1'b1;
        @(negedge ring_clk);
        ring_shift_word(config_words[target]);
        ring_load();
      end
      default: fail($sformatf("unknown action %h", action));
    endcase
  endtask

  initial begin : actions
    forever begin
      wait (ring_started && action_request > action_done);
      run_action(clip_action(action_request));
      repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
      action_done = action_request;
    end
  end

  // CORE RESET
  task automatic core_reset_pulse(int restart_clip, bit restart_image);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    rect_restart = restart_clip;
    if (restart_image)
      image_restart = restart_clip;
    result_restart = int'(plan[6]);
    rect_stop = rect_count;
    image_stop = windows * BEATS;
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  // RUNS
  task automatic wait_results();
    while (result_next < results)
      @(posedge core_clk);
  endtask

  task automatic run_streams();
    rect_stop = rect_count;
    image_stop = windows * BEATS;
    wait_results();
  endtask

  // The first result is held from the moment it is offered, so that every later clip stacks up behind it.
  task automatic run_backpressure();
    result_hold = 1'b1;
    rect_stop = rect_count;
    image_stop = windows * BEATS;
    while (res_valid !== 1'b1)
      @(posedge core_clk);
    repeat (4 * CLIP_PERIOD) @(posedge core_clk);
    result_hold = 1'b0;
    wait_results();
  endtask

  // Both senders stop in mid-clip and mid-window, then restart at the next clip after the reset.
  task automatic run_core_reset();
    rect_stop = clip_start(int'(plan[9])) + int'(plan[10]);
    image_stop = int'(plan[7]) * BEATS + int'(plan[8]);
    while (rect_next != rect_stop || image_next != image_stop)
      @(posedge core_clk);
    $display("core reset after %0d results, at rectangle %0d and beat %0d", result_next, rect_next, image_next);
    core_reset_pulse(int'(plan[5]), 1'b1);
    wait_results();
  endtask

  // The image sender stops in mid-window and goes on with the same window after the reset.
  task automatic run_realign();
    rect_stop = clip_start(int'(plan[5]));
    image_stop = int'(plan[7]) * BEATS + int'(plan[8]);
    while (image_next != image_stop)
      @(posedge core_clk);
    $display("core reset after %0d results, at beat %0d", result_next, image_next);
    core_reset_pulse(int'(plan[5]), 1'b0);
    wait_results();
  endtask

  realtime idle_from = 0.0;

  task automatic run_idle();
    repeat (CLEAR_CYCLES + 100) @(posedge core_clk);
    idle_from = $realtime;
    repeat (IDLE_CYCLES) @(posedge core_clk);
  endtask

  // WATCHDOG
  int cycle_limit = 0;

  always @(posedge core_clk) begin
    if (cycle_limit > 0 && cycle > longint'(cycle_limit))
      fail($sformatf("watchdog: %0d of %0d results", result_next, results));
  end

  // MAIN
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "plan.hex"}, plan);
    clips = int'(plan[0]);
    windows = int'(plan[1]);
    results = int'(plan[3]);
    rect_count = int'(plan[4]);
    rect_stall = int'(plan[11]);
    image_stall = int'(plan[12]);
    result_stall = int'(plan[13]);
    if ($isunknown(plan[0]) || clips > MAX_CLIPS || windows > clips || rect_count > MAX_RECTS)
      fail({"unreadable plan in ", folder});
    if (clips > 0) begin
      $readmemh({folder, "rects.hex"}, rect_words, 0, rect_count - 1);
      $readmemh({folder, "image.hex"}, image_beats, 0, windows * BEATS - 1);
      $readmemh({folder, "expect.hex"}, expected, 0, results - 1);
      if (plan[2] > 0)
        $readmemh({folder, "config.hex"}, config_words, 0, int'(plan[2]) - 1);
      if ($isunknown(rect_words[rect_count - 1]) || $isunknown(image_beats[windows * BEATS - 1])
          || $isunknown(expected[results - 1]))
        fail({"short case files in ", folder});
    end
    result_limit = int'(plan[6]);
  endtask

  initial begin : main
    longint period;
    int seed;
    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 7919;
    void'($urandom(seed));
    load_case();
    cycle_limit = 20000 + clips * 9000 + (test == "backpressure" ? 4 * CLIP_PERIOD : 0)
                  + (test == "idle" ? IDLE_CYCLES : 0);

    // RESETS
    // Both pins fall before the first clock edge, so that the synchronizers see an edge.
    #(0.1);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_started = 1'b1;
    repeat (10) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;

    case (test)
      "idle":                  run_idle();
      "backpressure":          run_backpressure();
      "core_reset":            run_core_reset();
      "realign":               run_realign();
      "workload", "partial_load", "ring_reset", "config_change", "raster", "kernel", "peaks":
                               run_streams();
      default:                 fail("unknown test");
    endcase

    repeat (TAIL_CYCLES) @(posedge core_clk);
    if (result_next != results)
      fail($sformatf("%0d of %0d results", result_next, results));
    $display("%s: %0d results checked in %0d cycles", test, results, cycle);
    // Steady-state windows for the power runs: first to last result, or the quiet span after the clear.
    if (test == "workload" || test == "partial_load") begin
      $display("FIGURE power_from_ns %0d", longint'(result_time[0]));
      $display("FIGURE power_to_ns %0d", longint'(result_time[results - 1]));
    end
    if (test == "idle") begin
      $display("FIGURE power_from_ns %0d", longint'(idle_from));
      $display("FIGURE power_to_ns %0d", longint'($realtime));
    end
    if (test == "workload") begin
      period = result_cycle[results - 1] - result_cycle[results - 2];
      $display("FIGURE clip_cycles %0d", period);
      $display("FIGURE lags_h %0d", LAGS_H);
      if (period > longint'(CLIP_PERIOD))
        fail($sformatf("clip period %0d cycles, above %0d", period, CLIP_PERIOD));
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
