// Fill state of a ping-pong buffer pair, with the side data that each filled buffer carries.
module aln_pingpong #(
  parameter int SIDE_W = 16,         // 0: no side data
  localparam int PORT_W = (SIDE_W > 0) ? SIDE_W : 1
) (
  input  logic              clk,
  input  logic              rst_n,
  // producer
  output logic              wr_free,   // the producer's buffer may be written
  output logic              wr_sel,    // 0: buffer A, 1: buffer B
  input  logic              wr_done,   // buffer filled, wr_side valid
  input  logic [PORT_W-1:0] wr_side,
  // consumer
  output logic              rd_full,   // the consumer's buffer holds a clip
  output logic              rd_sel,
  input  logic              rd_done,   // buffer consumed and free again
  output logic [PORT_W-1:0] rd_side
);

  logic [1:0] filled;

  // FILL COUNT AND POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 2'd0;
      wr_sel <= 1'b0;
      rd_sel <= 1'b0;
    end else begin
      filled <= filled + {1'b0, wr_done} - {1'b0, rd_done};
      wr_sel <= wr_sel ^ wr_done;
      rd_sel <= rd_sel ^ rd_done;
    end
  end

  assign wr_free = (filled != 2'd2);
  assign rd_full = (filled != 2'd0);

  // SIDE DATA
  if (SIDE_W > 0) begin : g_side
    logic [SIDE_W-1:0] side_a;
    logic [SIDE_W-1:0] side_b;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_a <= '0;
        side_b <= '0;
      end else if (wr_done) begin
        if (wr_sel)
          side_b <= wr_side;
        else
          side_a <= wr_side;
      end
    end

    assign rd_side = rd_sel ? side_b : side_a;
  end else begin : g_no_side
    assign rd_side = 1'b0;
  end

endmodule
