// Self-checking top-level testbench: drives the three streams and the ring, and compares every result.
module aln_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aln_pkg::*;

  `include "aln_bench_common.svh"

  // CASE FILES
  localparam int MAX_CONFIGS = 16;
  localparam int PLAN_BACK_TO_BACK = 14;
  localparam int PLAN_IMAGE_AFTER = 15;

  // ACTIONS BEFORE A CLIP
  localparam int LOAD = 1;
  localparam int RING_RESET = 2;
  localparam int RING_RESET_LOAD = 3;
  localparam int RING_RESET_SHIFT = 4;
  localparam int CORE_RESET_LOAD = 5;
  localparam int LOAD_AT_START = 6;

  // TIMING
  localparam int TAIL_CYCLES = 1000;
  localparam int IDLE_CYCLES = 6000;
  localparam int SETTLE_RING_CYCLES = 5;
  localparam int RESET_CORE_CYCLES = 12;
  localparam int BLOCKED_CYCLES = 16;

  // RUN SETTINGS
  string test = "";

  // CASE DATA
  logic [55:0]  config_words [0:MAX_CONFIGS-1];
  int clips = 0;
  int windows = 0;
  int results = 0;
  int rect_count = 0;
  int rect_stall = 0;
  int image_stall = 0;
  int result_stall = 0;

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
  int  rect_blocked = 0;               // cycles the current word has been offered and refused
  int  action_request = -1;
  int  action_done = -1;
  bit  ring_started = 1'b0;            // the initial ring reset is over

  int  image_next = 0;
  int  image_stop = 0;
  int  image_restart = -1;
  bit  image_offer = 1'b0;
  int  image_blocked = 0;              // cycles the current beat has been offered and refused
  int  image_after = 0;                // clips whose rectangles go in before the first beat
  bit  image_held = 1'b0;              // the first beat waits for them

  int  result_next = 0;                // next expected result
  int  result_limit = 0;               // results beyond this are extra
  int  result_restart = -1;
  bit  result_hold = 1'b0;
  bit  result_waiting = 1'b0;          // offered and not taken at the last edge
  logic [63:0] result_offered = '0;
  longint result_cycle [0:MAX_CLIPS-1];
  realtime result_time [0:MAX_CLIPS-1];

  function automatic int clip_action(int clip);
    return int'(plan[PLAN_ACTION + clip]);
  endfunction

  // Tiles that a clip enables, from the last action at or before it: a load, or a ring reset to the defaults.
  // A load at the clip's own start reaches only the clips after it.
  function automatic int clip_tiles(int clip);
    int kind;
    ring_cfg_t word;
    for (int index = clip; index >= 0; index--) begin
      kind = clip_action(index) >> 8;
      word = config_words[clip_action(index) % 256];
      if (kind == LOAD_AT_START && index == clip)
        continue;
      if (kind == LOAD || kind == RING_RESET_SHIFT || kind == CORE_RESET_LOAD || kind == LOAD_AT_START)
        return $countones(word.tile_enable);
      if (kind != 0)
        return $countones(RING_DEFAULT.tile_enable);
    end
    return $countones(RING_DEFAULT.tile_enable);
  endfunction

  function automatic string stream_state();
    return $sformatf("%0d results taken, rectangle %0d (clip %0d), image beat %0d (window %0d beat %0d)",
                     result_next, rect_next, clip_next, image_next, image_next / BEATS, image_next % BEATS);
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
    rect_blocked = (rect_offer && rect_ready !== 1'b1) ? rect_blocked + 1 : 0;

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
    image_blocked = (image_offer && img_ready !== 1'b1) ? image_blocked + 1 : 0;

    if (image_restart >= 0) begin
      image_next = image_restart * BEATS;
      image_restart = -1;
      image_offer = 1'b0;
    end

    // Held at the start until the rectangles of image_after clips are in and the next clip's are refused,
    // so that every clip of the block's pipeline waits for its window.
    if (image_held && clip_next >= image_after && rect_blocked >= BLOCKED_CYCLES) begin
      image_held = 1'b0;
      $display("first window offered at cycle %0d, after %s, rectangles refused for %0d cycles",
               cycle, stream_state(), rect_blocked);
    end

    if (!image_held && !image_offer && image_next < image_stop && $urandom_range(99) >= image_stall)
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

  task automatic run_action(int clip);
    int kind;
    int target;
    kind = clip_action(clip) >> 8;
    target = clip_action(clip) % 256;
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
      CORE_RESET_LOAD: begin
        core_reset_load(clip, config_words[target]);
      end
      LOAD_AT_START: begin
        load_at_start(clip, config_words[target]);
      end
      default: fail($sformatf("unknown action %h", clip_action(clip)));
    endcase
  endtask

  initial begin : actions
    forever begin
      wait (ring_started && action_request > action_done);
      run_action(action_request);
      repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
      action_done = action_request;
    end
  end

  // CORE RESET
  task automatic core_reset_assert(int restart_clip, bit restart_image, int restart_result);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    rect_restart = restart_clip;
    if (restart_image)
      image_restart = restart_clip;
    result_restart = restart_result;
    rect_stop = rect_count;
    image_stop = windows * BEATS;
  endtask

  task automatic core_reset_pulse(int restart_clip, bit restart_image);
    core_reset_assert(restart_clip, restart_image, int'(plan[6]));
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  // Core edges as the bench sees them
  realtime core_edge_time = 0.0;
  realtime core_period = 0.0;

  always @(posedge core_clk) begin
    core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  function automatic bit mid_core_period(realtime moment);
    real phase;
    phase = (moment - core_edge_time) / core_period;
    phase -= $floor(phase);
    return phase >= 0.4 && phase <= 0.6;
  endfunction

  // Shifts the word and raises cfg_load so that the load edge R falls mid-way between two core edges, and
  // returns on the last core edge before R with cfg_load still high.
  task automatic mid_core_load(logic [RING_W-1:0] word, output realtime load_edge);
    int skipped = 0;

    // R comes 57.5 ring periods after the falling edge that the shift starts from.
    @(negedge ring_clk);
    while (!mid_core_period($realtime + (RING_W + 1.5) * RING_PERIOD_NS)) begin
      if (++skipped > 1000)
        fail("no ring edge falls mid-way between core edges");
      @(negedge ring_clk);
    end
    ring_shift_word(word);
    @(negedge ring_clk);
    cfg_in = 1'b0;
    cfg_load = 1'b1;
    load_edge = $realtime + RING_PERIOD_NS / 2.0;

    @(posedge core_clk);
    while ($realtime + core_period < load_edge)
      @(posedge core_clk);
  endtask

  // A load in a core reset whose toggle leaves the core's two-stage synchronizer on the last reset edge. The
  // load edge R and the rise of core_rst_n both fall near the middle of one core period, so the two core edges
  // after R are reset edges at any core period, and only the copy on the first clock after reset brings the word.
  task automatic core_reset_load(int clip, logic [RING_W-1:0] word);
    realtime load_edge;
    wait (result_next >= clip);
    core_reset_assert(clip, 1'b1, clip);
    mid_core_load(word, load_edge);

    // release mid-way between the last core edge before R and the next
    #(core_period / 2.0);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    cfg_load = 1'b0;
  endtask

  // A load whose edge R falls mid-way between two core edges, with the clip's first rectangle offered half a
  // period before the first core edge after R. The rasterizer is idle, so it takes the rectangle on that edge,
  // two edges before the crossed toggle can renew the pending copy, and the clip keeps the old word.
  task automatic load_at_start(int clip, logic [RING_W-1:0] word);
    realtime load_edge;
    real phase;
    realtime accept_edge;
    wait (result_next >= clip);
    mid_core_load(word, load_edge);

    #(core_period / 2.0);
    phase = (load_edge - core_edge_time) / core_period;
    if (rect_ready !== 1'b1 || rect_offer || rect_next != clip_start(clip))
      fail($sformatf("clip %0d cannot start on the first core edge after its load: rect_ready %b, rectangle %0d",
                     clip, rect_ready, rect_next));
    rect_data = rect_words[rect_next];
    rect_valid = 1'b1;
    rect_offer = 1'b1;

    @(posedge core_clk);
    accept_edge = $realtime;
    #(core_period / 4.0);
    if (rect_next != clip_start(clip) + 1)
      fail($sformatf("first rectangle of clip %0d not taken on the first core edge after its load", clip));
    $display("clip %0d: load edge at %0.3f ns, %0.2f core periods after a core edge, first rectangle at %0.3f ns",
             clip, load_edge, phase, accept_edge);
    @(negedge ring_clk);
    cfg_load = 1'b0;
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

  // The rectangle sender stops in mid-clip, clips ahead of the image sender, which waits on img_ready at the
  // start of a window. After the reset both restart with the oldest clip that has no result.
  task automatic run_reset_ahead();
    int reset_beat;
    rect_stop = clip_start(int'(plan[9])) + int'(plan[10]);
    image_stop = windows * BEATS;
    reset_beat = int'(plan[7]) * BEATS + int'(plan[8]);
    while (result_next != int'(plan[6]) || rect_next != rect_stop || image_next != reset_beat
           || image_blocked < BLOCKED_CYCLES)
      @(posedge core_clk);
    $display("core reset at cycle %0d after %s, refused for %0d cycles", cycle, stream_state(), image_blocked);
    core_reset_pulse(int'(plan[5]), 1'b1);
    wait_results();
  endtask

  // Clips that run back to back give results one feeding period apart, shifted by the difference in read-out
  // time. A clip whose template or window came late leaves a gap of thousands of cycles.
  task automatic check_spacing();
    longint spacing;
    longint limit;
    for (int index = 1; index < results; index++) begin
      spacing = result_cycle[index] - result_cycle[index - 1];
      limit = longint'(CLIP_PERIOD) + 2 * LAGS_H * (clip_tiles(index) - clip_tiles(index - 1));
      $display("result %0d: %0d cycles after result %0d, limit %0d", index, spacing, index - 1, limit);
      if (spacing > limit)
        fail($sformatf("result %0d came %0d cycles after the previous one, above %0d", index, spacing, limit));
    end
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
      fail($sformatf("watchdog: %0d of %0d results; %s", result_next, results, stream_state()));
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
    image_after = int'(plan[PLAN_IMAGE_AFTER]);
    image_held = image_after > 0;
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
      "reset_ahead":           run_reset_ahead();
      "workload", "partial_load", "ring_reset", "config_change", "raster", "kernel", "peaks":
                               run_streams();
      default:                 fail("unknown test");
    endcase

    repeat (TAIL_CYCLES) @(posedge core_clk);
    if (result_next != results)
      fail($sformatf("%0d of %0d results", result_next, results));
    $display("%s: %0d results checked in %0d cycles", test, results, cycle);
    if (plan[PLAN_BACK_TO_BACK] != 0)
      check_spacing();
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
