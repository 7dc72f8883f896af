// Image writer: stores each 400-beat window into the even and odd buffers of a free image set.
module aln_image_writer
  import aln_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,          // synchronized core reset
  input  logic         scan_en,

  // IMAGE STREAM
  input  logic         img_valid,
  input  logic [127:0] img_data,
  input  logic         img_last,
  output logic         img_ready,

  // IMAGE PAIR
  input  logic         img_wr_free,    // pingpong wr_free
  output logic         img_wr_done,    // pingpong wr_done

  // IMAGE MEMORY (the producer's set, routed by the pair's wr_sel in aln_top)
  output logic         even_wr_en,
  output logic         odd_wr_en,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data
);

  localparam int COLUMNS = WINDOW_PX;
  localparam int GROUPS = WINDOW_PX / ROWS_PER_WORD;

  // PORT REGISTERS
  // The data register loads on every ready cycle, so that no port input reaches a gate enable.
  logic beat_valid;
  logic beat_last;
  logic port_clk;

  aln_clock_gate u_port_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (img_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    wr_data <= img_data;
    beat_last <= img_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= img_valid & img_ready;
  end

  // BEAT POSITION
  logic [6:0] column;
  logic [2:0] group;
  logic       final_beat;
  logic       realign;
  logic       resync;
  logic       position_clk;

  assign final_beat = (group == 3'(GROUPS - 1)) & (column == 7'(COLUMNS - 1));
  assign realign = beat_valid & beat_last & ~final_beat;

  aln_clock_gate u_position_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // A window that reaches beat 399 without img_last is out of step: its beats are dropped up
  // to and including the next img_last, and the beat after that is beat 0.
  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      column <= 7'd0;
      group <= 3'd0;
      resync <= 1'b0;
    end else if (resync | realign | final_beat) begin
      column <= 7'd0;
      group <= 3'd0;
      resync <= (resync | final_beat) & ~beat_last;
    end else if (column == 7'(COLUMNS - 1)) begin
      column <= 7'd0;
      group <= group + 3'd1;
    end else begin
      column <= column + 7'd1;
    end
  end

  // MEMORY WRITE
  logic store;
  logic [7:0] group_base;

  assign store = beat_valid & ~resync;
  assign even_wr_en = store & ~group[0];
  assign odd_wr_en = store & group[0];

  always_comb begin
    case (group[2:1])
      2'd0:    group_base = 8'd0;
      2'd1:    group_base = 8'(COLUMNS);
      default: group_base = 8'(2 * COLUMNS);
    endcase
  end

  assign wr_addr = group_base + 8'(column);
  assign img_wr_done = store & final_beat & beat_last;

  // READY
  // Ready drops for the two cycles in which a finished window updates the pair state.
  logic window_end;
  logic end_pending;

  assign window_end = img_valid & img_ready & img_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      img_ready <= 1'b0;
    end else begin
      end_pending <= window_end;
      img_ready <= img_wr_free & ~window_end & ~end_pending;
    end
  end

endmodule
