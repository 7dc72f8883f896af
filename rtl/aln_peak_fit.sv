// Parabolic subpixel fit around the peak, with edge flags and the result register.
module aln_peak_fit
  import aln_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // PEAK
  input  logic               peak_valid,
  output logic               peak_ready,     // peak taken in this cycle
  input  logic [SCORE_W-1:0] peak_score,
  input  logic [3:0]         peak_dy,
  input  logic [3:0]         peak_dx,
  input  logic [TILES-1:0]   peak_enable,    // tile enables of the peak's clip
  // SCORE BUFFER
  output logic               read_en,
  output logic [7:0]         read_addr,
  input  logic [SCORE_W-1:0] read_data,
  output logic               scores_read,    // neighbours read, the score buffer is free
  // RESULTS
  output logic               res_valid,
  output logic [63:0]        res_data,
  input  logic               res_ready
);

  localparam int H = LAGS_H;
  localparam int DIFF_W = SCORE_W + 1;
  localparam int CURV_W = SCORE_W + 2;
  localparam int NUM_W = SCORE_W + 9;
  localparam int DEN_W = SCORE_W + 2;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DIFFERENCE,
    MAGNITUDE,
    DIVIDE_START,
    DIVIDE,
    STORE,
    OFFER
  } state_t;

  state_t     state;
  logic [2:0] read_step;
  logic       axis;                   // 0: x, 1: y
  logic       divide_done;
  logic       result_load;

  // CONTROL
  assign peak_ready = (state == IDLE) & peak_valid;
  assign scores_read = (state == READ) & (read_step == 3'd6);
  assign result_load = (state == OFFER) & (~res_valid | res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_step <= 3'd0;
      axis <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (peak_valid)
            state <= READ;
          read_step <= 3'd0;
          axis <= 1'b0;
        end
        READ: begin
          read_step <= read_step + 3'd1;
          if (read_step == 3'd6)
            state <= DIFFERENCE;
        end
        DIFFERENCE: state <= MAGNITUDE;
        MAGNITUDE: state <= DIVIDE_START;
        DIVIDE_START: state <= DIVIDE;
        DIVIDE: begin
          if (divide_done)
            state <= STORE;
        end
        STORE: begin
          axis <= 1'b1;
          state <= axis ? OFFER : DIFFERENCE;
        end
        OFFER: begin
          if (result_load)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // PEAK AND EDGE FLAGS
  // No enabled tile reports lag (0, 0) with score 0 and both edges.
  logic                      none;
  logic                      edge_x;
  logic                      edge_y;
  logic                      peak_clk;
  logic [SCORE_W-1:0]        centre;
  logic [3:0]                dy;
  logic [3:0]                dx;
  logic [2:0]                tile_below;
  logic [2:0]                tile_above;

  assign tile_below = 3'((peak_dy - 4'd1) >> 1);
  assign tile_above = 3'((peak_dy + 4'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      none <= 1'b0;
      edge_x <= 1'b0;
      edge_y <= 1'b0;
    end else if (peak_ready) begin
      none <= (peak_enable == '0);
      edge_x <= (peak_enable == '0) | (peak_dx == 4'd0) | (peak_dx == 4'(H - 1));
      edge_y <= (peak_enable == '0) | (peak_dy == 4'd0) | (peak_dy == 4'd15)
              | ~peak_enable[tile_below] | ~peak_enable[tile_above];
    end
  end

  aln_clock_gate u_peak_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (peak_ready),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    centre <= peak_score;
    dy <= peak_dy;
    dx <= peak_dx;
  end

  // NEIGHBOUR READS
  // Reads go out in steps 1 to 4 (x - 1, x + 1, y - 1, y + 1), skipped on a flagged axis, and return in steps
  // 3 to 6 into a four-word shift register.
  logic                      read_needed;
  logic                      neighbour_clk;
  logic [3:0][SCORE_W-1:0]   neighbour;

  always_comb begin
    case (read_step[1:0])
      2'd0:    read_needed = ~edge_x;
      2'd1:    read_needed = ~edge_x;
      default: read_needed = ~edge_y;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_en <= 1'b0;
    else
      read_en <= (state == READ) & ~read_step[2] & read_needed;
  end

  always_ff @(posedge clk) begin
    case (read_step[1:0])
      2'd0:    read_addr <= {dy, dx - 4'd1};
      2'd1:    read_addr <= {dy, dx + 4'd1};
      2'd2:    read_addr <= {dy - 4'd1, dx};
      default: read_addr <= {dy + 4'd1, dx};
    endcase
  end

  aln_clock_gate u_neighbour_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((state == READ) & (read_step >= 3'd3)),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    neighbour <= {read_data, neighbour[3:1]};
  end

  // DIFFERENCE AND CURVATURE
  // q = round(256 (s(-1) - s(+1)) / (2 (s(-1) - 2 s(0) + s(+1)))) is taken as
  // sign * floor((256 |difference| + |curvature|) / (2 |curvature|)).
  logic [SCORE_W-1:0]        minus;
  logic [SCORE_W-1:0]        plus;
  logic                      difference_clk;
  logic signed [DIFF_W-1:0]  difference;
  logic signed [CURV_W-1:0]  curvature;

  assign minus = axis ? neighbour[2] : neighbour[0];
  assign plus = axis ? neighbour[3] : neighbour[1];

  aln_clock_gate u_difference_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (state == DIFFERENCE),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= DIFF_W'($signed(minus)) - DIFF_W'($signed(plus));
    curvature <= CURV_W'($signed(minus)) + CURV_W'($signed(plus)) - (CURV_W'($signed(centre)) <<< 1);
  end

  // MAGNITUDES
  logic                      magnitude_clk;
  logic [DIFF_W-2:0]         difference_size;
  logic [CURV_W-2:0]         curvature_size;
  logic                      negate;
  logic                      zero;
  logic                      axis_edge;

  assign axis_edge = axis ? edge_y : edge_x;

  aln_clock_gate u_magnitude_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (state == MAGNITUDE),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    difference_size <= (DIFF_W - 1)'(difference[DIFF_W-1] ? -difference : difference);
    curvature_size <= (CURV_W - 1)'(curvature[CURV_W-1] ? -curvature : curvature);
    negate <= difference[DIFF_W-1] ^ curvature[CURV_W-1];
    zero <= (curvature == '0) | axis_edge;
  end

  // DIVISION
  logic [NUM_W-1:0] numerator;
  logic [DEN_W-1:0] denominator;
  logic [7:0]       quotient;

  assign numerator = {difference_size, 8'd0} + NUM_W'(curvature_size);
  assign denominator = {curvature_size, 1'b0};

  aln_divider #(
    .NUM_W (NUM_W),
    .DEN_W (DEN_W),
    .QUO_W (8)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (state == DIVIDE_START),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // OFFSETS
  logic       offset_clk;
  logic [8:0] offset;
  logic [8:0] offset_x;
  logic [8:0] offset_y;

  always_comb begin
    if (zero)
      offset = 9'd0;
    else if (negate)
      offset = -{1'b0, quotient};
    else
      offset = {1'b0, quotient};
  end

  aln_clock_gate u_offset_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (state == STORE),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (axis)
      offset_y <= offset;
    else
      offset_x <= offset;
  end

  // RESULT
  logic        result_clk;
  logic [5:0]  sequence_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      sequence_number <= 6'd0;
    end else begin
      res_valid <= result_load | (res_valid & ~res_ready);
      if (result_load)
        sequence_number <= sequence_number + 6'd1;
    end
  end

  aln_clock_gate u_result_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data[RES_SCORE_LSB +: SCORE_W] <= none ? '0 : centre;
    res_data[RES_DX_LSB +: 4] <= none ? 4'd0 : dx;
    res_data[RES_DY_LSB +: 4] <= none ? 4'd0 : dy;
    res_data[RES_QX_LSB +: 9] <= offset_x;
    res_data[RES_QY_LSB +: 9] <= offset_y;
    res_data[RES_EDGE_X] <= edge_x;
    res_data[RES_EDGE_Y] <= edge_y;
    res_data[RES_SEQ_LSB +: 6] <= sequence_number;
  end

endmodule
