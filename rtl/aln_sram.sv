// Single-port 256-word SRAM with an enable on each access and a held read register.
module aln_sram #(
  parameter int WIDTH = 128          // 128: fakeram_256x128, 32: fakeram7_256x32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rd_en,
  input  logic             wr_en,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wr_data,
  output logic [WIDTH-1:0] rd_data    // valid two cycles after rd_en, held until the next read
);

  logic [WIDTH-1:0] macro_data;
  logic             rd_pending;
  logic             capture_clk;

  // MACRO
  if (WIDTH == 128) begin : g_wide
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (rd_en | wr_en),
      .we_in   (wr_en),
      .addr_in (addr),
      .wd_in   (wr_data),
      .rd_out  (macro_data)
    );
  end else begin : g_narrow
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (rd_en | wr_en),
      .we_in   (wr_en),
      .addr_in (addr),
      .wd_in   (wr_data),
      .rd_out  (macro_data)
    );
  end

  // READ REGISTER
  // The macro output is unknown without an access, so it is captured only in the cycle after a read.
  always_ff @(posedge clk) begin
    rd_pending <= rst_n & rd_en;
  end

  aln_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (rd_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_data;
  end

endmodule
