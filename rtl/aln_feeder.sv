// Clip sequencer, template and image reads, row select and the head of the tile broadcast.
module aln_feeder
  import aln_pkg::*;
#(
  parameter int BC_STAGES = 2                  // per-tile broadcast stages between this unit and the tile pins
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  // TEMPLATE BUFFERS
  input  logic                 tmpl_full,         // ping-pong rd_full
  input  logic                 tmpl_sel,          // ping-pong rd_sel
  input  logic [7:0]           tmpl_mean,         // side data of the selected buffer
  input  logic [TILES-1:0]     tmpl_tile_enable,  // side data of the selected buffer
  output logic                 tmpl_done,         // ping-pong rd_done
  output logic                 tmpl_rd_en_a,
  output logic                 tmpl_rd_en_b,
  output logic [7:0]           tmpl_addr,
  input  logic [127:0]         tmpl_rd_data_a,
  input  logic [127:0]         tmpl_rd_data_b,
  // IMAGE BUFFERS
  input  logic                 image_full,        // ping-pong rd_full
  input  logic                 image_sel,         // ping-pong rd_sel
  output logic                 image_done,        // ping-pong rd_done
  output logic                 image_rd_en_a,     // even A and odd A
  output logic                 image_rd_en_b,     // even B and odd B
  output logic [7:0]           image_even_addr,
  output logic [7:0]           image_odd_addr,
  input  logic [127:0]         image_even_data_a,
  input  logic [127:0]         image_even_data_b,
  input  logic [127:0]         image_odd_data_a,
  input  logic [127:0]         image_odd_data_b,
  // UNLOAD
  input  logic                 unload_ready,      // score buffer free for the unload of the previous clip
  output logic                 clip_done,         // pulse: the enabled tiles' shadows hold the clip
  output logic [TILES-1:0]     clip_enable,       // tile enables of that clip, held until the next clip's last slot
  // BROADCAST
  output logic [TILES-1:0]     bc_enable,         // per tile, one cycle ahead of the data
  output logic                 bc_compute,
  output logic                 bc_first,
  output logic                 bc_last,
  output logic [TMPL_W-1:0]    bc_operand,
  output logic [127:0]         bc_pixel           // row y + i in bits 8i+7:8i
);

  localparam int H = LAGS_H;
  localparam int LAST_COLUMN = CLIP_PX + H - 1;
  localparam int DONE_DELAY = BC_STAGES + 6;

  // SEQUENCER
  // The counters name the slot whose reads go out in the next cycle. Slots of a clip follow each other without
  // a gap, row after row.
  logic       running;
  logic [6:0] column;                 // x', 0 .. 63 + H
  logic [5:0] row;                    // y
  logic       row_end;
  logic       clip_end;
  logic       start;
  logic       compute;
  logic       release_buffers;

  assign row_end = (column == 7'(LAST_COLUMN));
  assign clip_end = row_end & (row == 6'd63);
  assign compute = (column >= 7'(H));

  // The ping-pong state still shows the released buffers in the cycle of rd_done, so no start then.
  assign start = ~running & tmpl_full & image_full & unload_ready & ~release_buffers;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      column <= 7'd0;
      row <= 6'd0;
    end else if (start) begin
      running <= 1'b1;
      column <= 7'd0;
      row <= 6'd0;
    end else if (running) begin
      if (row_end) begin
        running <= ~clip_end;
        column <= 7'd0;
        row <= row + 6'd1;
      end else begin
        column <= column + 7'd1;
      end
    end
  end

  // READ
  logic       read_active;
  logic       read_compute;
  logic       read_first;
  logic       read_last;
  logic       read_start;
  logic       read_clk;
  logic [3:0] read_offset;            // y % 16
  logic       read_odd;               // row group y / 16 is odd
  logic [7:0] even_base;
  logic [7:0] odd_base;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tmpl_rd_en_a <= 1'b0;
      tmpl_rd_en_b <= 1'b0;
      image_rd_en_a <= 1'b0;
      image_rd_en_b <= 1'b0;
      release_buffers <= 1'b0;
      read_active <= 1'b0;
      read_compute <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_start <= 1'b0;
    end else begin
      tmpl_rd_en_a <= running & compute & ~tmpl_sel;
      tmpl_rd_en_b <= running & compute & tmpl_sel;
      image_rd_en_a <= running & ~image_sel;
      image_rd_en_b <= running & image_sel;
      release_buffers <= running & clip_end;
      read_active <= running;
      read_compute <= running & compute;
      read_first <= running & compute & (row == 6'd0) & (column == 7'(H));
      read_last <= running & clip_end;
      read_start <= running & (row == 6'd0) & (column == 7'd0);
    end
  end

  assign tmpl_done = release_buffers;
  assign image_done = release_buffers;

  // Rows y .. y + 15 lie in groups y / 16 and y / 16 + 1, one in each buffer. The even buffer holds groups
  // 0, 2, 4 and the odd buffer groups 1, 3, each at (group / 2) * 80 + x'.
  always_comb begin
    case (row[5:4])
      2'd0:    even_base = 8'd0;
      2'd3:    even_base = 8'd160;
      default: even_base = 8'd80;
    endcase
  end

  assign odd_base = row[5] ? 8'd80 : 8'd0;

  aln_clock_gate u_read_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tmpl_addr <= {row[5:4], 6'(column - 7'(H))};
    image_even_addr <= even_base + {1'b0, column};
    image_odd_addr <= odd_base + {1'b0, column};
    read_offset <= row[3:0];
    read_odd <= row[4];
  end

  // WAIT FOR READ DATA
  logic       wait_active;
  logic       wait_compute;
  logic       wait_first;
  logic       wait_last;
  logic       wait_start;
  logic       wait_clk;
  logic [3:0] wait_offset;
  logic       wait_odd;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wait_active <= 1'b0;
      wait_compute <= 1'b0;
      wait_first <= 1'b0;
      wait_last <= 1'b0;
      wait_start <= 1'b0;
    end else begin
      wait_active <= read_active;
      wait_compute <= read_compute;
      wait_first <= read_first;
      wait_last <= read_last;
      wait_start <= read_start;
    end
  end

  aln_clock_gate u_wait_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (read_active),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_offset <= read_offset;
    wait_odd <= read_odd;
  end

  // CLIP SETTINGS
  // The ping-pong pointers and side data stay with a clip until its last read. They are taken as the clip's
  // first slot passes, so slots of the previous clip further down the pipeline keep their own.
  logic             tmpl_sel_clip;
  logic             image_sel_clip;
  logic [TILES-1:0] enable_clip;
  logic [7:0]       mean_clip;
  logic             mean_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tmpl_sel_clip <= 1'b0;
      image_sel_clip <= 1'b0;
      enable_clip <= '0;
    end else if (wait_start) begin
      tmpl_sel_clip <= tmpl_sel;
      image_sel_clip <= image_sel;
      enable_clip <= tmpl_tile_enable;
    end
  end

  // SELECT
  logic       select_active;
  logic       select_compute;
  logic       select_first;
  logic       select_last;
  logic       select_start;
  logic [3:0] select_offset;
  logic       select_odd;
  logic       select_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_active <= 1'b0;
      select_compute <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_start <= 1'b0;
    end else begin
      select_active <= wait_active;
      select_compute <= wait_compute;
      select_first <= wait_first;
      select_last <= wait_last;
      select_start <= wait_start;
    end
  end

  aln_clock_gate u_select_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (wait_active),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_offset <= wait_offset;
    select_odd <= wait_odd;
  end

  aln_clock_gate u_mean_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (select_start),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean_clip <= tmpl_mean;
  end

  // ROW SELECT, FIRST HALF
  // The 16-of-32 row select runs over two cycles: a shift by whole quarters here, a shift by single rows next.
  logic [127:0] even_word;
  logic [127:0] odd_word;
  logic [255:0] group_pair;           // row y - y % 16 + j in byte j
  logic [127:0] tmpl_word;
  logic [151:0] image_quarter;        // 19 rows
  logic [31:0]  tmpl_quarter;
  logic [1:0]   row_offset;
  logic         image_quarter_clk;
  logic         tmpl_quarter_clk;

  assign even_word = image_sel_clip ? image_even_data_b : image_even_data_a;
  assign odd_word = image_sel_clip ? image_odd_data_b : image_odd_data_a;
  assign group_pair = select_odd ? {even_word, odd_word} : {odd_word, even_word};
  assign tmpl_word = tmpl_sel_clip ? tmpl_rd_data_b : tmpl_rd_data_a;

  aln_clock_gate u_image_quarter_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (select_active),
    .test_enable (scan_en),
    .gated_clk   (image_quarter_clk)
  );

  always_ff @(posedge image_quarter_clk) begin
    image_quarter <= group_pair[select_offset[3:2]*32 +: 152];
    row_offset <= select_offset[1:0];
  end

  aln_clock_gate u_tmpl_quarter_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (select_compute),
    .test_enable (scan_en),
    .gated_clk   (tmpl_quarter_clk)
  );

  always_ff @(posedge tmpl_quarter_clk) begin
    tmpl_quarter <= tmpl_word[select_offset[3:2]*32 +: 32];
  end

  // BROADCAST CONTROLS
  // Issued one cycle ahead of the operand and pixels that they qualify.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bc_enable <= '0;
      bc_compute <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
    end else begin
      bc_enable <= enable_clip & {TILES{select_active}};
      bc_compute <= select_compute;
      bc_first <= select_first;
      bc_last <= select_last;
    end
  end

  // ROW SELECT, SECOND HALF, AND MEAN REMOVAL
  logic [127:0]      image_rows;
  logic [7:0]        tmpl_pixel;
  logic [TMPL_W-1:0] operand;
  logic              operand_clk;

  assign image_rows = image_quarter[row_offset*8 +: 128];
  assign tmpl_pixel = tmpl_quarter[row_offset*8 +: 8];
  assign operand = {1'b0, tmpl_pixel} - {1'b0, mean_clip};

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        pixel_clk;
    logic [15:0] pixel;

    aln_clock_gate u_pixel_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (bc_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pixel <= image_rows[16*t +: 16];
    end

    assign bc_pixel[16*t +: 16] = pixel;
  end

  aln_clock_gate u_operand_gate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (bc_compute),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    bc_operand <= operand;
  end

  // CLIP DONE
  // The last slot's capture reaches the shadows of every tile a fixed time after it leaves here: BC_STAGES
  // broadcast stages, then five stages inside the tile.
  logic [DONE_DELAY-1:0] done_delay;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_delay <= '0;
      clip_enable <= '0;
    end else begin
      done_delay <= {done_delay[DONE_DELAY-2:0], bc_last};
      if (select_last)
        clip_enable <= enable_clip;
    end
  end

  assign clip_done = done_delay[DONE_DELAY-1];

endmodule
