// Integrated clock gate for one register group, held open in reset and in scan shift.
module aln_clock_gate (
  input  logic clk,
  input  logic rst_n,        // synchronized core reset
  input  logic enable,
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  // Reset opens the gate, so that a synchronous reset reaches every register behind it.
  logic open;
  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
