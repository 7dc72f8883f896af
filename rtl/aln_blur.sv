// Separable seven-tap blur of a clip's coverage into its template, with the template mean.
module aln_blur
  import aln_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,          // synchronized core reset
  input  logic         scan_en,

  // COVERAGE PAIR
  input  logic         cov_rd_full,
  output logic         cov_rd_done,
  input  ring_cfg_t    cov_rd_side,

  // COVERAGE MEMORY
  output logic         cov_rd_en,
  output logic         cov_wr_en,
  output logic [7:0]   cov_addr,
  output logic [127:0] cov_wr_data,
  input  logic [127:0] cov_rd_data,

  // TEMPLATE PAIR
  input  logic         tmpl_wr_free,
  output logic         tmpl_wr_done,
  output logic [15:0]  tmpl_wr_side,   // [7:0] mean, [15:8] tile enables

  // TEMPLATE MEMORY
  output logic         tmpl_wr_en,
  output logic [7:0]   tmpl_addr,
  output logic [127:0] tmpl_wr_data
);

  localparam int LANES = 4;
  localparam int TAPS = 3;              // pre-added tap pairs either side of the centre

  // CLIP CONTROL
  logic busy;
  logic start;
  logic done;
  logic [1:0] phase;
  logic slot_end;

  assign start = ~busy & cov_rd_full & tmpl_wr_free;
  assign slot_end = busy & (phase == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 2'd0;
    end else begin
      busy <= start | (busy & ~done);
      if (start)
        phase <= 2'd0;
      else if (busy)
        phase <= phase + 2'd1;
    end
  end

  // COEFFICIENTS
  logic [11:0] coef0;
  logic [11:0] coef1;
  logic [11:0] coef2;
  logic [11:0] coef3;
  logic        config_clk;

  aln_clock_gate u_gate_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    coef0 <= cov_rd_side.coef0;
    coef1 <= cov_rd_side.coef1;
    coef2 <= cov_rd_side.coef2;
    coef3 <= cov_rd_side.coef3;
  end

  // WORD STREAM
  // One word is read per four-cycle slot: the 256 words in row-group order for the
  // horizontal pass, then the same words column by column for the vertical pass.
  // The window centre trails the read by four slots, and its result is written one
  // slot after that.
  logic       reading;
  logic       centre_valid;
  logic       write_valid;
  logic       write_pass;
  logic [8:0] read_index;
  logic [8:0] centre_index;
  logic [7:0] read_addr;
  logic [7:0] centre_addr;
  logic [7:0] write_addr;
  logic       centre_pass;
  logic       index_clk;

  assign read_addr = read_index[8] ? {read_index[1:0], read_index[7:2]} : read_index[7:0];
  assign centre_pass = centre_index[8];
  assign centre_addr = centre_pass ? {centre_index[1:0], centre_index[7:2]} : centre_index[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      centre_valid <= 1'b0;
      write_valid <= 1'b0;
      write_pass <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        centre_valid <= 1'b0;
        write_valid <= 1'b0;
      end else if (slot_end) begin
        reading <= reading & (read_index != 9'd511);
        centre_valid <= (reading & (read_index == 9'd3)) | (centre_valid & (centre_index != 9'd511));
        write_valid <= centre_valid;
        write_pass <= centre_pass;
      end
      done <= slot_end & write_valid & write_pass & (write_addr == 8'd255);
    end
  end

  aln_clock_gate u_gate_index (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start | slot_end),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (start) begin
      read_index <= 9'd0;
      centre_index <= 9'd0;
    end else begin
      read_index <= read_index + 9'd1;
      centre_index <= centre_index + {8'd0, centre_valid};
      write_addr <= centre_addr;
    end
  end

  // WINDOW
  // Seven words centred on word 3, shifted once a slot. Write-back in place is safe
  // because each word is read once per pass and the window keeps the original.
  logic [6:0][15:0][7:0] window;
  logic                  window_clk;

  aln_clock_gate u_gate_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot_end),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {cov_rd_data, window[6:1]};
  end

  // EDGE MASKS
  // Window words outside the clip are taken as zero. The horizontal pass keeps to
  // columns 0..63 of the centre's row group, the vertical pass to row groups 0..3.
  logic [6:0] zero;
  logic [5:0] column;
  logic [1:0] group;

  assign column = centre_index[5:0];
  assign group = centre_index[1:0];

  always_comb begin
    zero = 7'd0;
    if (centre_pass) begin
      zero[2] = (group == 2'd0);
      zero[4] = (group == 2'd3);
    end else begin
      zero[0] = (column < 6'd3);
      zero[1] = (column < 6'd2);
      zero[2] = (column == 6'd0);
      zero[4] = (column == 6'd63);
      zero[5] = (column > 6'd61);
      zero[6] = (column > 6'd60);
    end
  end

  // OPERAND SELECT
  // Lane l takes row 4 * phase + l. Horizontally its taps are the same row of the
  // neighbouring words; vertically they are the rows above and below within words
  // 2 (row group above), 3 and 4 (row group below).
  logic [47:0][7:0]              stack;
  logic [LANES-1:0][7:0]         centre_next;
  logic [LANES-1:0][TAPS:1][8:0] pair_next;

  assign stack = {window[4], window[3], window[2]};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int row;
      row = 4 * int'(phase) + lane;
      centre_next[lane] = window[3][row];
      for (int k = 1; k <= TAPS; k++) begin
        logic [7:0] lower;
        logic [7:0] upper;
        if (centre_pass) begin
          lower = stack[16 + row - k];
          upper = stack[16 + row + k];
          if ((row < k) & zero[2])
            lower = 8'd0;
          if ((row + k > 15) & zero[4])
            upper = 8'd0;
        end else begin
          lower = window[3 - k][row];
          upper = window[3 + k][row];
          if (zero[3 - k])
            lower = 8'd0;
          if (zero[3 + k])
            upper = 8'd0;
        end
        pair_next[lane][k] = {1'b0, lower} + {1'b0, upper};
      end
    end
  end

  // OPERAND REGISTERS
  logic [LANES-1:0][7:0]         centre_operand;
  logic [LANES-1:0][TAPS:1][8:0] pair_operand;
  logic                          operand_valid;
  logic                          operand_clk;

  aln_clock_gate u_gate_operand (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (centre_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    centre_operand <= centre_next;
    pair_operand <= pair_next;
  end

  // PRODUCTS
  logic [LANES-1:0][19:0]         centre_product;
  logic [LANES-1:0][TAPS:1][20:0] pair_product;
  logic                           product_valid;
  logic                           product_clk;

  aln_clock_gate u_gate_product (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      centre_product[lane] <= coef0 * centre_operand[lane];
      pair_product[lane][1] <= coef1 * pair_operand[lane][1];
      pair_product[lane][2] <= coef2 * pair_operand[lane][2];
      pair_product[lane][3] <= coef3 * pair_operand[lane][3];
    end
  end

  // SUMS
  // 23 bits hold seven taps of 4095 x 255, so saturation works for any kernel.
  logic [LANES-1:0][22:0] tap_sum;
  logic                   sum_valid;
  logic                   sum_clk;

  aln_clock_gate u_gate_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      tap_sum[lane] <= 23'(centre_product[lane]) + 23'(pair_product[lane][1]) +
                       23'(pair_product[lane][2]) + 23'(pair_product[lane][3]);
  end

  // ROUND AND SATURATE
  // Each result quad shifts in at the top, so a word is complete in the fourth cycle.
  logic [LANES-1:0][7:0] quad;
  logic [127:0]          blurred_word;
  logic                  word_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [11:0] scaled;
      scaled = {1'b0, tap_sum[lane][22:12]} + {11'd0, tap_sum[lane][11]};
      quad[lane] = (scaled > 12'd255) ? 8'd255 : scaled[7:0];
    end
  end

  aln_clock_gate u_gate_word (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    blurred_word <= {quad, blurred_word[127:32]};
  end

  // PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= centre_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
    end
  end

  // MEAN
  logic [19:0] mean_sum;
  logic [9:0]  quad_total;
  logic        accumulate;
  logic        mean_clk;

  assign accumulate = write_valid & write_pass;
  assign quad_total = 10'(blurred_word[103:96]) + 10'(blurred_word[111:104]) +
                      10'(blurred_word[119:112]) + 10'(blurred_word[127:120]);

  aln_clock_gate u_gate_mean (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start | accumulate),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    if (start)
      mean_sum <= 20'd0;
    else
      mean_sum <= mean_sum + 20'(quad_total);
  end

  // MEMORY PORTS
  // Read in phase 0, clear the word just read in phase 2 of a vertical slot, and
  // write the finished word in phase 3.
  logic write_slot;

  assign write_slot = write_valid & (phase == 2'd3);

  assign cov_rd_en = reading & (phase == 2'd0);
  assign cov_wr_en = (reading & read_index[8] & (phase == 2'd2)) | (write_slot & ~write_pass);
  assign cov_addr = phase[0] ? write_addr : read_addr;
  assign cov_wr_data = blurred_word & {128{phase[0]}};

  assign tmpl_wr_en = write_slot & write_pass;
  assign tmpl_addr = write_addr;
  assign tmpl_wr_data = blurred_word;

  // HAND-OFF
  assign cov_rd_done = done;
  assign tmpl_wr_done = done;
  assign tmpl_wr_side = {cov_rd_side.tile_enable, mean_sum[19:12] + {7'd0, mean_sum[11]}};

endmodule
