// Common part of the top-level testbenches: the case files' layout, the ring clock's timing, the ports of
// aln_top with its instance dut, and both clocks. Included inside a module that imports aln_pkg.

  // CASE FILES
  localparam int MAX_CLIPS = 32;
  localparam int MAX_RECTS = 4096;
  localparam int BEATS = 400;
  localparam int MAX_BEATS = MAX_CLIPS * BEATS;
  localparam int PLAN_WORDS = 80;
  localparam int PLAN_CLIP_START = 16;
  localparam int PLAN_ACTION = 48;

  // TIMING
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.71;
  localparam int CLIP_PERIOD = CLIP_PX * (CLIP_PX + LAGS_H) + 40;
  localparam int CLEAR_CYCLES = 256;
  localparam int RESET_RING_CYCLES = 3;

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

  // CASE DATA
  logic [31:0]  plan [0:PLAN_WORDS-1];
  logic [63:0]  rect_words [0:MAX_RECTS-1];
  logic [127:0] image_beats [0:MAX_BEATS-1];
  logic [63:0]  expected [0:MAX_CLIPS-1];

  function automatic int clip_start(int clip);
    return int'(plan[PLAN_CLIP_START + clip]);
  endfunction

  real period_ns = 0.943;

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
