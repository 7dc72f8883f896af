// Sequential restoring divider for unsigned operands, two cycles a quotient bit.
module aln_divider #(
  parameter int NUM_W = 39,
  parameter int DEN_W = 32,
  parameter int QUO_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [NUM_W-1:0] numerator,     // below denominator * 2^QUO_W
  input  logic [DEN_W-1:0] denominator,
  output logic             done,          // quotient valid from this cycle until the next start
  output logic [QUO_W-1:0] quotient
);

  localparam int COUNT_W = $clog2(QUO_W + 1);

  // CONTROL
  // Each quotient bit takes a trial subtraction into a register, then the choice of the new remainder.
  logic               busy;
  logic               choose;             // second cycle of a step
  logic [COUNT_W-1:0] bits_left;
  logic               last_step;

  assign last_step = choose & (bits_left == COUNT_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      choose <= 1'b0;
      bits_left <= '0;
      done <= 1'b0;
    end else begin
      done <= last_step;
      if (start) begin
        busy <= 1'b1;
        choose <= 1'b0;
        bits_left <= COUNT_W'(QUO_W);
      end else if (busy) begin
        choose <= ~choose;
        if (choose)
          bits_left <= bits_left - COUNT_W'(1);
        if (last_step)
          busy <= 1'b0;
      end
    end
  end

  // DATAPATH
  logic               data_clk;
  logic [DEN_W-1:0]   remainder;
  logic [QUO_W-1:0]   low_bits;           // numerator bits still to bring down
  logic [DEN_W-1:0]   divisor;
  logic [DEN_W:0]     partial;            // remainder with the next bit brought down
  logic [DEN_W+1:0]   trial;              // partial minus divisor

  assign partial = {remainder, low_bits[QUO_W-1]};

  aln_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (start) begin
      remainder <= DEN_W'(numerator[NUM_W-1:QUO_W]);
      low_bits <= numerator[QUO_W-1:0];
      divisor <= denominator;
    end else if (!choose) begin
      trial <= {1'b0, partial} - {2'b00, divisor};
    end else begin
      if (trial[DEN_W+1])
        remainder <= partial[DEN_W-1:0];
      else
        remainder <= trial[DEN_W-1:0];
      low_bits <= {low_bits[QUO_W-2:0], 1'b0};
      quotient <= {quotient[QUO_W-2:0], ~trial[DEN_W+1]};
    end
  end

endmodule
