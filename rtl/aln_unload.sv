// Shadow read-out into the score buffer with argmax tracking, followed by the peak fit.
module aln_unload
  import aln_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,
  // FEEDER
  input  logic                            clip_done,      // pulse: shadows hold a clip
  input  logic [TILES-1:0]                clip_enable,    // tile enables of that clip
  output logic                            unload_ready,   // score buffer free
  // TILES
  output logic [TILES-1:0]                sc_shift,
  input  logic [TILES-1:0][SCORE_W-1:0]   sc_score,
  // SCORE BUFFER
  output logic                            score_rd_en,
  output logic                            score_wr_en,
  output logic [7:0]                      score_addr,     // dy * 16 + dx
  output logic [31:0]                     score_wr_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                     score_rd_data,  // bits 31:30 repeat the sign
  // verilator lint_on UNUSEDSIGNAL
  // RESULTS
  output logic                            res_valid,
  output logic [63:0]                     res_data,
  input  logic                            res_ready
);

  localparam int H = LAGS_H;

  // START
  // A clip's shadows wait here until the peak fit has read its neighbours from the score buffer.
  logic shadows_full;
  logic score_free;
  logic start;
  logic scores_read;

  assign start = shadows_full & score_free;
  assign unload_ready = score_free;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shadows_full <= 1'b0;
      score_free <= 1'b1;
    end else begin
      shadows_full <= clip_done | (shadows_full & ~start);
      score_free <= scores_read | (score_free & ~start);
    end
  end

  // READ-OUT SEQUENCE
  // Enabled tiles are read in increasing order, 2H shifts each, so scores arrive in increasing dy, then dx.
  logic [TILES-1:0] enable_clip;
  logic [TILES-1:0] remaining;
  logic [TILES-1:0] current;
  logic [2:0]       tile_index;
  logic             reading;
  logic             lag_row;
  logic [3:0]       lag_dx;
  logic             tile_end;
  logic             read_end;

  assign current = remaining & (~remaining + TILES'(1));
  assign tile_end = lag_row & (lag_dx == 4'(H - 1));
  assign read_end = tile_end & (remaining == current);

  always_comb begin
    tile_index = 3'd0;
    for (int t = 0; t < TILES; t++) begin
      if (current[t])
        tile_index = 3'(t);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_clip <= '0;
      remaining <= '0;
      reading <= 1'b0;
      lag_row <= 1'b0;
      lag_dx <= 4'd0;
    end else if (start) begin
      enable_clip <= clip_enable;
      remaining <= clip_enable;
      reading <= (clip_enable != '0);
      lag_row <= 1'b0;
      lag_dx <= 4'd0;
    end else if (reading) begin
      if (lag_dx == 4'(H - 1)) begin
        lag_dx <= 4'd0;
        lag_row <= ~lag_row;
      end else begin
        lag_dx <= lag_dx + 4'd1;
      end
      if (tile_end)
        remaining <= remaining & ~current;
      if (read_end)
        reading <= 1'b0;
    end
  end

  // SHIFT
  logic       shift_valid;
  logic       shift_last;
  logic       shift_clk;
  logic [7:0] shift_addr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sc_shift <= '0;
      shift_valid <= 1'b0;
      shift_last <= 1'b0;
    end else begin
      sc_shift <= reading ? current : '0;
      shift_valid <= reading;
      shift_last <= (reading & read_end) | (start & (clip_enable == '0));
    end
  end

  aln_clock_gate u_shift_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_addr <= {tile_index, lag_row, lag_dx};
  end

  // SELECT
  // A tile shows the score for a shift request on its chain output one cycle after the request.
  logic             select_valid;
  logic             select_last;
  logic             select_clk;
  logic [TILES-1:0] select_tile;
  logic [7:0]       select_addr;
  logic [SCORE_W-1:0] selected_score;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= shift_valid;
      select_last <= shift_last;
    end
  end

  aln_clock_gate u_select_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (shift_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_tile <= sc_shift;
    select_addr <= shift_addr;
  end

  always_comb begin
    selected_score = '0;
    for (int t = 0; t < TILES; t++) begin
      selected_score = selected_score | (sc_score[t] & {SCORE_W{select_tile[t]}});
    end
  end

  // WRITE
  logic               write_valid;
  logic               write_last;
  logic               write_clk;
  logic [SCORE_W-1:0] write_score;
  logic [7:0]         write_addr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= select_valid;
      write_last <= select_last;
    end
  end

  aln_clock_gate u_write_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_score <= selected_score;
    write_addr <= select_addr;
  end

  // ARGMAX
  // Two trackers take alternate scores, so that each compare has a cycle before its update and each tracker's
  // loop spans two cycles. A tracker keeps its first maximum; the merge breaks a tie by the lower address.
  logic               turn;           // 0: tracker A takes the next score
  logic               take_a;
  logic               take_b;
  logic               valid_a;
  logic               valid_b;
  logic               update_last;
  logic               compare_last;
  logic               choose_last;
  logic               a_wins;
  logic               copy_b;
  logic               candidate_clk;
  logic               best_a_clk;
  logic               best_b_clk;
  logic [SCORE_W-1:0] candidate_score;
  logic [7:0]         candidate_addr;
  logic [SCORE_W-1:0] best_a_score;
  logic [7:0]         best_a_addr;
  logic [SCORE_W-1:0] best_b_score;
  logic [7:0]         best_b_addr;
  logic               peak_valid;
  logic               peak_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn <= 1'b0;
      take_a <= 1'b0;
      take_b <= 1'b0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      update_last <= 1'b0;
      compare_last <= 1'b0;
      choose_last <= 1'b0;
      a_wins <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      if (start) begin
        turn <= 1'b0;
        valid_a <= 1'b0;
        valid_b <= 1'b0;
      end else if (write_valid) begin
        turn <= ~turn;
        valid_a <= valid_a | ~turn;
        valid_b <= valid_b | turn;
      end
      take_a <= write_valid & ~turn & (~valid_a | ($signed(write_score) > $signed(best_a_score)));
      take_b <= write_valid & turn & (~valid_b | ($signed(write_score) > $signed(best_b_score)));
      update_last <= write_last;
      compare_last <= update_last;
      choose_last <= compare_last;
      a_wins <= compare_last & (~valid_b
                               | ($signed(best_a_score) > $signed(best_b_score))
                               | ((best_a_score == best_b_score) & (best_a_addr < best_b_addr)));
      peak_valid <= choose_last | (peak_valid & ~peak_ready);
    end
  end

  assign copy_b = choose_last & ~a_wins;

  aln_clock_gate u_candidate_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_score <= write_score;
    candidate_addr <= write_addr;
  end

  aln_clock_gate u_best_a_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (take_a | copy_b),
    .test_enable (scan_en),
    .gated_clk   (best_a_clk)
  );

  always_ff @(posedge best_a_clk) begin
    if (copy_b) begin
      best_a_score <= best_b_score;
      best_a_addr <= best_b_addr;
    end else begin
      best_a_score <= candidate_score;
      best_a_addr <= candidate_addr;
    end
  end

  aln_clock_gate u_best_b_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (take_b),
    .test_enable (scan_en),
    .gated_clk   (best_b_clk)
  );

  always_ff @(posedge best_b_clk) begin
    best_b_score <= candidate_score;
    best_b_addr <= candidate_addr;
  end

  // PEAK FIT
  logic       fit_read_en;
  logic [7:0] fit_read_addr;

  aln_peak_fit u_peak_fit (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .peak_valid  (peak_valid),
    .peak_ready  (peak_ready),
    .peak_score  (best_a_score),
    .peak_dy     (best_a_addr[7:4]),
    .peak_dx     (best_a_addr[3:0]),
    .peak_enable (enable_clip),
    .read_en     (fit_read_en),
    .read_addr   (fit_read_addr),
    .read_data   (score_rd_data[SCORE_W-1:0]),
    .scores_read (scores_read),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  // SCORE BUFFER
  // Writes of one clip and the neighbour reads of the previous one never overlap, because an unload starts only
  // after those reads.
  assign score_rd_en = fit_read_en;
  assign score_wr_en = write_valid;
  assign score_addr = write_valid ? write_addr : fit_read_addr;
  assign score_wr_data = {{(32 - SCORE_W){write_score[SCORE_W-1]}}, write_score};

endmodule
