// One event bank of 512 entries in two SRAM macros.
module tmux_bank (
  input  logic            clk,
  input  logic            write_enable,
  input  logic [8:0]      write_address,
  input  logic [63:0]     write_data,
  input  logic            read_enable,
  input  logic [7:0]      read_address,
  output logic [1:0][63:0] read_data     // both halves at read_address
);

  // MACROS
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic write_here;
    logic [7:0] address;

    assign write_here = write_enable & (write_address[8] == half[0]);

    // The allocator and the walker never use one bank in the same cycle, so the write
    // address only needs to win while a write is pending.
    assign address = write_enable ? write_address[7:0] : read_address;

    tmux_sram u_sram (
      .clk          (clk),
      .chip_enable  (write_here | read_enable),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[half])
    );
  end

endmodule
