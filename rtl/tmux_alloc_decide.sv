// Truncate decision and next count of one FIFO head of the write allocation.
module tmux_alloc_decide (
  input  logic       parity,           // bank of the head's stub
  input  logic [1:0] bank_full,
  input  logic [9:0] count,            // entries of the head's crossing in its bank
  output logic [9:0] next_count,
  output logic       truncate
);

  assign next_count = count + 10'd1;

  // BANK FULL
  assign truncate = parity ? bank_full[1] : bank_full[0];

endmodule
