// Behavioural model of the fakeram7_256x32 macro: one access a cycle, a write replaces the word.
module fakeram7_256x32 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [31:0]    wd_in,
  output logic [31:0]    rd_out
);

  logic [31:0] memory [0:255];

  // An unknown enable, or an unknown control on an access, leaves the whole array unknown.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int word = 0; word < 256; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
