// Simulation model of the 256 x 64 SRAM macro in which a write replaces the entry.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // The read returns the entry as it was before a write in the same cycle. Unknown
  // controls spoil the whole array, and a cycle without ce_in leaves rd_out unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ($isunknown(we_in) || $isunknown(addr_in))) begin
      for (int entry = 0; entry < 256; entry++) begin
        memory[entry] <= 'x;
      end

      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end

      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
