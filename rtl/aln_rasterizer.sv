// Rectangle rasterizer that adds each rectangle's pixel coverage into the coverage buffer.
module aln_rasterizer
  import aln_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // RECTANGLE STREAM
  input  logic           rect_valid,
  input  logic [63:0]    rect_data,
  output logic           rect_ready,

  // CONFIGURATION
  input  ring_cfg_t      pending_cfg,

  // COVERAGE PAIR
  input  logic           cov_wr_free,
  output logic           cov_wr_done,
  output ring_cfg_t      cov_wr_side,

  // COVERAGE MEMORY
  output logic           cov_own,       // the producer's buffer is ours
  output logic           cov_clear,     // writes go to both buffers
  output logic           cov_rd_en,
  output logic           cov_wr_en,
  output logic [7:0]     cov_addr,
  output logic [127:0]   cov_wr_data,
  input  logic [127:0]   cov_rd_data
);

  localparam int COORD_W = 15;
  localparam int EDGE = 1024;           // clip edge in 1/16 pixel

  // CLEAR AFTER RESET
  logic       clearing;
  logic       clearing_next;
  logic [7:0] clear_addr;
  logic       clear_clk;

  assign clearing_next = clearing & (clear_addr != 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n)
      clearing <= 1'b1;
    else
      clearing <= clearing_next;
  end

  aln_clock_gate u_gate_clear (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clearing),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n)
      clear_addr <= 8'd0;
    else
      clear_addr <= clear_addr + 8'd1;
  end

  // INPUT QUEUE
  // Each entry captures the bus whenever ready is high and points at it, so that no
  // port input reaches a gate enable; the pointers decide which capture is kept.
  logic        push;
  logic        pop;
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [60:0] entry0;
  logic [60:0] entry1;
  logic [60:0] head;
  logic        entry0_clk;
  logic        entry1_clk;

  assign push = rect_valid & rect_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign head = read_ptr ? entry1 : entry0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      count <= count_next;
    end
  end

  aln_clock_gate u_gate_entry0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (rect_ready & ~write_ptr),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  aln_clock_gate u_gate_entry1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (rect_ready & write_ptr),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= {rect_data[63], rect_data[59:0]};
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= {rect_data[63], rect_data[59:0]};
  end

  // CLIP FRAMING
  // A clip opens with its first rectangle only when no clip is in flight and a
  // coverage buffer is free; it closes when the drained pipeline hands the buffer on.
  logic port_open;
  logic port_open_next;
  logic clip_active;
  logic start;
  logic ready_next;
  logic config_clk;

  assign port_open_next = push ? ~rect_data[63] : port_open;
  assign ready_next = ~clearing_next & (count_next != 2'd2) &
                      (port_open_next | (~clip_active & ~push & cov_wr_free));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rect_ready <= 1'b0;
      port_open <= 1'b0;
      clip_active <= 1'b0;
      start <= 1'b0;
    end else begin
      rect_ready <= ready_next;
      port_open <= port_open_next;
      clip_active <= (push & ~port_open) | (clip_active & ~cov_wr_done);
      start <= push & ~port_open;
    end
  end

  // The clip copies the pending configuration in the cycle after its first rectangle is
  // accepted, and the copy travels with its buffer.
  aln_clock_gate u_gate_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cov_wr_side <= pending_cfg;
  end

  // DECODE AND CLIP
  logic signed [COORD_W-1:0] x0;
  logic signed [COORD_W-1:0] x1;
  logic signed [COORD_W-1:0] y0;
  logic signed [COORD_W-1:0] y1;
  logic [9:0]  x1_less;
  logic [9:0]  y1_less;
  logic        head_last;
  logic        head_empty;
  logic [9:0]  head_x_first;
  logic [9:0]  head_x_final;
  logic [9:0]  head_y_first;
  logic [9:0]  head_y_final;

  assign x0 = head[14:0];
  assign x1 = head[29:15];
  assign y0 = head[44:30];
  assign y1 = head[59:45];
  assign head_last = head[60];
  assign x1_less = x1[9:0] - 10'd1;
  assign y1_less = y1[9:0] - 10'd1;

  assign head_empty = (x1 <= x0) | (x0 >= COORD_W'(EDGE)) | (x1 <= COORD_W'(0)) |
                      (y1 <= y0) | (y0 >= COORD_W'(EDGE)) | (y1 <= COORD_W'(0));

  // First and last covered 1/16-pixel position on each axis, inside the clip.
  assign head_x_first = x0[COORD_W-1] ? 10'd0 : x0[9:0];
  assign head_x_final = (x1 > COORD_W'(EDGE)) ? 10'd1023 : x1_less;
  assign head_y_first = y0[COORD_W-1] ? 10'd0 : y0[9:0];
  assign head_y_final = (y1 > COORD_W'(EDGE)) ? 10'd1023 : y1_less;

  logic       decoded_valid;
  logic       decoded_empty;
  logic       decoded_last;
  logic       walker_take;
  logic [9:0] decoded_x_first;
  logic [9:0] decoded_x_final;
  logic [9:0] decoded_y_first;
  logic [9:0] decoded_y_final;
  logic       decoded_clk;

  assign pop = (count != 2'd0) & (~decoded_valid | walker_take);

  // Empty rectangles are dropped here unless they close the clip. The emptiness test
  // ends on these flip-flops rather than on the gate enable, which arrives early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_empty <= 1'b0;
      decoded_last <= 1'b0;
    end else if (pop) begin
      decoded_valid <= ~head_empty | head_last;
      decoded_empty <= head_empty;
      decoded_last <= head_last;
    end else if (walker_take) begin
      decoded_valid <= 1'b0;
    end
  end

  aln_clock_gate u_gate_decoded (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_x_first <= head_x_first;
    decoded_x_final <= head_x_final;
    decoded_y_first <= head_y_first;
    decoded_y_final <= head_y_final;
  end

  // WORD WALK
  // Row groups outer, columns inner. The memory has one port, so a word is read every
  // second cycle (the read slot) and written back three cycles later in the write slot.
  logic       slot;
  logic       issue;
  logic       walker_valid;
  logic       walker_last;
  logic       walker_at_end;
  logic       walker_load;
  logic       walker_step;
  logic       draining;
  logic [9:0] x_first;
  logic [9:0] x_final;
  logic [9:0] y_first;
  logic [9:0] y_final;
  logic [5:0] column;
  logic [1:0] group;
  logic [5:0] column_next;
  logic [1:0] group_next;
  logic       at_end_next;
  logic       bounds_clk;
  logic       position_clk;

  assign issue = walker_valid & ~slot;
  assign walker_take = decoded_valid & (~walker_valid | (issue & walker_at_end));
  assign walker_load = walker_take & ~decoded_empty;
  assign walker_step = walker_load | issue;

  always_comb begin
    if (walker_load) begin
      column_next = decoded_x_first[9:4];
      group_next = decoded_y_first[9:8];
      at_end_next = (decoded_x_first[9:4] == decoded_x_final[9:4]) &
                    (decoded_y_first[9:8] == decoded_y_final[9:8]);
    end else if (column == x_final[9:4]) begin
      column_next = x_first[9:4];
      group_next = group + 2'd1;
      at_end_next = (x_first[9:4] == x_final[9:4]) & (group + 2'd1 == y_final[9:8]);
    end else begin
      column_next = column + 6'd1;
      group_next = group;
      at_end_next = (column + 6'd1 == x_final[9:4]) & (group == y_final[9:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      walker_valid <= 1'b0;
      walker_last <= 1'b0;
      walker_at_end <= 1'b0;
      draining <= 1'b0;
    end else begin
      slot <= ~slot;
      if (walker_take)
        walker_valid <= ~decoded_empty;
      else if (issue & walker_at_end)
        walker_valid <= 1'b0;
      if (walker_load)
        walker_last <= decoded_last;
      if (walker_step)
        walker_at_end <= at_end_next;
      if ((issue & walker_at_end & walker_last) | (walker_take & decoded_empty & decoded_last))
        draining <= 1'b1;
      else if (cov_wr_done)
        draining <= 1'b0;
    end
  end

  aln_clock_gate u_gate_bounds (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (walker_load),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    x_first <= decoded_x_first;
    x_final <= decoded_x_final;
    y_first <= decoded_y_first;
    y_final <= decoded_y_final;
  end

  aln_clock_gate u_gate_position (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (walker_step),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    column <= column_next;
    group <= group_next;
  end

  // OVERLAP PER WORD
  logic [7:0]       issue_addr;
  logic [4:0]       overlap_x;
  logic [15:0][4:0] overlap_y;
  logic [4:0]       x_high;
  logic [4:0]       x_low;

  assign issue_addr = {group, column};
  assign x_high = (column == x_final[9:4]) ? {1'b0, x_final[3:0]} + 5'd1 : 5'd16;
  assign x_low = (column == x_first[9:4]) ? {1'b0, x_first[3:0]} : 5'd0;
  assign overlap_x = x_high - x_low;

  always_comb begin
    for (int r = 0; r < ROWS_PER_WORD; r++) begin
      logic [5:0] row;
      logic [4:0] y_high;
      logic [4:0] y_low;
      row = {group, r[3:0]};
      y_high = (row == y_final[9:4]) ? {1'b0, y_final[3:0]} + 5'd1 : 5'd16;
      y_low = (row == y_first[9:4]) ? {1'b0, y_first[3:0]} : 5'd0;
      if ((row < y_first[9:4]) | (row > y_final[9:4]))
        overlap_y[r] = 5'd0;
      else
        overlap_y[r] = y_high - y_low;
    end
  end

  // FORWARD DETECTION
  // A word read in the slot right after the previous update to it misses that write,
  // so the update takes the previous result instead of the memory.
  logic       last_issue;
  logic [7:0] last_addr;
  logic       same_word;
  logic       last_clk;

  assign same_word = last_issue & (issue_addr == last_addr);

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_issue <= 1'b0;
    else if (~slot)
      last_issue <= issue;
  end

  aln_clock_gate u_gate_last (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_addr <= issue_addr;
  end

  // READ-MODIFY-WRITE PIPELINE
  logic             stage1_valid;
  logic             stage2_valid;
  logic             stage3_valid;
  logic             stage1_forward;
  logic             stage2_forward;
  logic [7:0]       stage1_addr;
  logic [7:0]       stage2_addr;
  logic [7:0]       stage3_addr;
  logic [4:0]       stage1_x;
  logic [15:0][4:0] stage1_y;
  logic [15:0][8:0] stage2_add;
  logic [15:0][7:0] stage3_sum;
  logic [15:0][7:0] sum_next;
  logic             stage1_clk;
  logic             stage2_clk;
  logic             stage3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  aln_clock_gate u_gate_stage1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_addr <= issue_addr;
    stage1_forward <= same_word;
    stage1_x <= overlap_x;
    stage1_y <= overlap_y;
  end

  aln_clock_gate u_gate_stage2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_addr <= stage1_addr;
    stage2_forward <= stage1_forward;
    for (int r = 0; r < ROWS_PER_WORD; r++)
      stage2_add[r] <= {4'd0, stage1_x} * {4'd0, stage1_y[r]};
  end

  // Read data arrives with the word in stage 2.
  always_comb begin
    for (int r = 0; r < ROWS_PER_WORD; r++) begin
      logic [7:0] base;
      logic [9:0] total;
      base = stage2_forward ? stage3_sum[r] : cov_rd_data[8*r +: 8];
      total = {2'b00, base} + {1'b0, stage2_add[r]};
      sum_next[r] = (total > 10'd255) ? 8'd255 : total[7:0];
    end
  end

  aln_clock_gate u_gate_stage3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_addr <= stage2_addr;
    stage3_sum <= sum_next;
  end

  // MEMORY PORT
  assign cov_own = clip_active | clearing;
  assign cov_clear = clearing;
  assign cov_rd_en = issue;
  assign cov_wr_en = stage3_valid | clearing;
  assign cov_wr_data = clearing ? 128'd0 : stage3_sum;

  always_comb begin
    if (clearing)
      cov_addr = clear_addr;
    else if (stage3_valid)
      cov_addr = stage3_addr;
    else
      cov_addr = issue_addr;
  end

  // HAND-OFF
  assign cov_wr_done = draining & ~stage1_valid & ~stage2_valid & ~stage3_valid;

endmodule
