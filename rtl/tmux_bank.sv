// One event bank of 512 entries in two SRAM macros.
module tmux_bank (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            write_enable,
  input  logic [8:0]      write_address,
  input  logic [63:0]     write_data,
  input  logic            read_enable,
  input  logic            read_half,      // half that the walker takes from this read
  input  logic [7:0]      read_address,
  output logic [1:0][63:0] read_data,    // both halves at read_address
  output logic [1:0]      clocked        // gate enables, read only by the checks
);

  // MACROS
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic write_here;
    logic access;
    logic sram_clk;
    logic [7:0] address;

    assign write_here = write_enable & (write_address[8] == half[0]);

    // Only the half that is written or read at the next edge gets a clock. On a read both halves
    // keep their chip enable, so the half left unclocked holds old read data that the walker
    // never selects.
    assign access = write_here | (read_enable & (read_half == half[0]));
    assign clocked[half] = access;

    tmux_clock_gate u_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_en),
      .gated_clk   (sram_clk)
    );

    // The allocator and the walker never use one bank in the same cycle, so the write
    // address only needs to win while a write is pending.
    assign address = write_enable ? write_address[7:0] : read_address;

    tmux_sram u_sram (
      .clk          (sram_clk),
      .chip_enable  (write_here | read_enable),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[half])
    );
  end

endmodule
